set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $::env(KIT_LIB)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# a settings file of the flow, then the same file of the level's own where it stands
# (flow/settings/DESIGN/NAME.tcl), so that a setting of one level is an input of that level's stages alone
proc settings {name} {
  uplevel #0 [list source flow/settings/$name.tcl]
  set own flow/settings/$::design/$name.tcl
  if {[file exists $own]} {
    uplevel #0 [list source $own]
  }
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# one kit corner (read_kit SS), or several, each as a timing corner named by its role (read_kit SS FF)
proc read_kit {args} {
  global platform kit_lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  suppress_message STA 1212
  set roles {SS slow FF fast TT typical}
  if {[llength $args] > 1} {
    define_corners {*}[lmap corner $args {dict get $roles $corner}]
  }
  foreach corner $args {
    set scope [expr {[llength $args] > 1 ? [list -corner [dict get $roles $corner]] : {}}]
    # one file a group, the platform's own where a later release stands beside it
    set libs {}
    foreach lib [lsort [glob $kit_lib/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib]] {
      set group [regsub {_nldm_.*} [file tail $lib] {}]
      if {![dict exists $libs $group]} {
        dict set libs $group $lib
      }
    }
    foreach lib [dict values $libs] {
      read_liberty {*}$scope $lib
    }
    read_liberty {*}$scope $kit_lib/fakeram7_256x32.lib
    read_liberty {*}$scope $kit_lib/fakeregfile_64x64.lib
    foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
      read_liberty {*}$scope [block_lib $lib [dict get $roles $corner]]
    }
  }
}

# a hardened block's view for one corner (NAME_slow.lib beside NAME.lib), or its only view
proc block_lib {lib role} {
  set corner_lib [file rootname $lib]_$role.lib
  return [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
}

proc read_constraints {file} {
  tee -variable text -quiet "read_sdc $file"
  puts $text
  foreach line [split $text "\n"] {
    if {[regexp {not found|no valid objects|matches no} $line]} {
      fail "constraint matches nothing: $line"
    }
  }
}

# an output that carries a forwarded clock is the reference of its data, not an endpoint
proc check_constraints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  puts $text
  set misses {}
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item] || $item in $clock_ports} {
      continue
    }
    lappend misses $item
  }
  if {[llength $misses]} {
    fail "check_setup is not clean: [lrange $misses 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# the grid alone until the cells sit in rows
proc check_supplies {{placed 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    set scope [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$scope} message]} {
      fail "supply $net: $message"
    }
  }
}

suppress_message PPL 70

proc read_pin_order {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# pins in a row along one edge, first name at the lowest coordinate, on the layer's tracks
proc place_pin_row {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set track_offset [ord::dbu_to_microns [lindex $tracks 0]]
  set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set position $start
  foreach name $names {
    set track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
    switch $edge {
      south {set location [list $track [ord::dbu_to_microns [$die yMin]]]; set size [list $width 0.12]}
      north {set location [list $track [ord::dbu_to_microns [$die yMax]]]; set size [list $width 0.12]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $track]; set size [list 0.12 $width]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $track]; set size [list 0.12 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc find_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# lower left corner of the placed outline at x y
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# the net that the logic behind an input port sees, past its port buffer
proc buffered_input {port {buffer_type BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  # new names carry no brackets, which a parasitics reader takes for a bus bit
  set base [string map {[ _ ] {}} $port]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${base}_port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    return [[[$first getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_type] port_buffer_$base]
  set inner [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set core [ord::get_db_core]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

proc site_snap {value} {
  set site_width 0.054
  return [expr {$site_width * round($value / $site_width)}]
}
