# bad input: every cell of the lane swapped to its SLVT twin
set expected_miss {drv_lane slvt}
proc edit_design {} {
  global level block
  if {$level eq "drv_lane"} {
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
}
