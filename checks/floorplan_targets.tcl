# environment: ODB, SYNTH_STAT, LEGALIZED for a detailed placement, and OVERRIDE for a
# settings file read after the flow's own and before the list of known misses

set target_utilization(drv_lane) 58.0
set target_utilization(drv_top) 52.0
set utilization_tolerance 2.5
set max_channel_width 10.0
set legal_orients {R0 R180 MX MY}
set target_chains 3
set target_signal_layer(drv_lane) M6
set target_signal_layer(drv_top) M7
set target_supply_layer(drv_lane) M6
set target_supply_layer(drv_top) M8
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set pending_file signoff/pending

# A miss that names a row of the known misses is printed as listed and does not fail the check, as long
# as that row stands in the file. An item reports met only where none of its checks missed.
set misses 0
set listed_misses 0
set item_misses 0
set unjudged 0
proc miss {message {row ""}} {
  global misses listed_misses item_misses pending_rows pending_file
  incr item_misses
  if {$row eq ""} {
    puts "FAIL: $message"
    incr misses
  } elseif {[dict exists $pending_rows $row]} {
    puts "MISS, listed in $pending_file as $row: $message"
    incr listed_misses
  } else {
    puts "FAIL: $message, and $pending_file has no row $row"
    incr misses
  }
}
proc pass {message} {
  global item_misses
  if {$item_misses == 0} {
    puts "ok: $message"
  }
  set item_misses 0
}
proc not_judged {message} {
  global unjudged
  puts "not judged: $message"
  incr unjudged
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# inputs; a missing one is a miss, never a pass
foreach file [list $::env(ODB) $::env(SYNTH_STAT) flow/settings/floorplan.tcl flow/settings/layers.tcl flow/settings/place.tcl] {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}
source flow/settings/floorplan.tcl
source flow/settings/layers.tcl
source flow/settings/place.tcl
read_db $::env(ODB)
# the level's own settings where they stand, as the flow reads them
foreach name {floorplan layers place} {
  set own flow/settings/[[ord::get_db_block] getName]/$name.tcl
  if {[file exists $own]} {
    source $own
  }
}
if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
  source $::env(OVERRIDE)
}

# known misses, one row 'id  text' each
if {[catch {open $pending_file} handle]} {
  puts "FAIL: cannot read $pending_file"
  exit 1
}
set pending_rows {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+\S} $line -> row]} {
    puts "FAIL: unparsed line in $pending_file: $line"
    exit 1
  }
  dict set pending_rows $row 1
}
close $handle

set block [ord::get_db_block]
set design [$block getName]
if {![info exists target_utilization($design)]} {
  puts "FAIL: no targets for $design"
  exit 1
}
set die [$block getDieArea]
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
puts "$design on [file tail $::env(ODB)], [expr {$legalized ? {legalized} : {global placement, not legalized}}]"
set handle [open $::env(SYNTH_STAT)]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} [read $handle] -> synth_area]} {
  puts "FAIL: no chip area in $::env(SYNTH_STAT)"
  exit 1
}
close $handle

# outline
if {$design eq "drv_lane"} {
  set width $lane_width
  set height $lane_height
} else {
  set width $die_width
  set height $die_height
  if {abs($die_width - 2 * $die_height) > 0.01} {
    miss [format "die %s x %s is %.2f times as wide as tall, target 2" $die_width $die_height [expr {$die_width / $die_height}]] top_die
  }
  pass "die twice as wide as tall"
}
if {abs([microns [$die dx]] - $width) > 0.001 || abs([microns [$die dy]] - $height) > 0.001} {
  miss "die [microns [$die dx]] x [microns [$die dy]] differs from the settings' $width x $height"
}
pass "die $width x $height"

# macros: orientation legal and as set, inside the die, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {name setting} [list env_ram_orient $env_ram_orient frame_ram_orient $frame_ram_orient] {
  foreach orient $setting {
    if {$orient ni $legal_orients} {
      miss "setting $name holds orientation $orient"
    }
  }
}
set expected_orients(fakeram7_256x32) $env_ram_orient
set expected_orients(fakeregfile_64x64) $frame_ram_orient
set expected_orients(drv_lane) {R0 R0 R0 R0}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$orient ni $legal_orients} {
    miss "macro [$inst getName] has orientation $orient"
  }
  if {$orient ni $expected_orients($master)} {
    miss "macro [$inst getName] has orientation $orient, the settings give $expected_orients($master)"
  }
  if {![overlaps [$inst getBBox] $die] || [[$inst getBBox] xMax] > [$die xMax] || [[$inst getBBox] yMax] > [$die yMax]} {
    miss "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$inst getBBox] [$other getBBox]]} {
      miss "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked"

# regions: the lane's core, or the top's band, strip and column
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq "drv_lane" ? $inst : [continue]}}]]
if {$design eq "drv_lane"} {
  set core [$block getCoreArea]
  set region_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
} else {
  if {[llength $lanes] != 4} {
    miss "[llength $lanes] lanes placed"
  }
  set band_top [expr {$south_margin + $band_height}]
  set strip_bottom [expr {$band_top + 2 * $lane_halo + $lane_height}]
  set column_left [expr {[microns [[[lindex $lanes 1] getBBox] xMax]] + $lane_halo}]
  set column_right [expr {[microns [[[lindex $lanes 2] getBBox] xMin]] - $lane_halo}]
  set core_width [expr {$die_width - 2 * $edge_margin}]
  set region_area [expr {$core_width * ($band_height + $die_height - $north_margin - $strip_bottom)}]
}
set percent [expr {100.0 * $synth_area / $region_area}]
if {abs($percent - $target_utilization($design)) > $utilization_tolerance} {
  miss [format "starting utilization %.1f%% of %.0f um2, target %.0f%%" $percent $region_area $target_utilization($design)] \
    [expr {$design eq "drv_top" ? "top_die" : ""}]
}
pass [format "starting utilization %.1f%% of %.0f um2 (target %.0f%%)" $percent $region_area $target_utilization($design)]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && [$master getName] ne "drv_lane"} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "figure: placed utilization %.1f%%" [expr {100.0 * $placed_area / $region_area}]]

# channels and the central column: plain, narrow, blocked, without rows or cells
if {$design eq "drv_top"} {
  foreach index {0 1 2} {
    set left [[[lindex $lanes $index] getBBox] xMax]
    set right [[[lindex $lanes [expr {$index + 1}]] getBBox] xMin]
    set gap [microns [expr {$right - $left}]]
    set name [expr {$index == 1 ? "channel 1 (the column)" : "channel $index"}]
    if {$gap > $max_channel_width} {
      miss "$name is $gap um wide, at most $max_channel_width um" [expr {$index == 1 ? "channel_column" : ""}]
    }
    pass [format "%s: %.2f um, at most %.0f um" $name $gap $max_channel_width]
    set channel [odb::Rect]
    $channel init $left [ord::microns_to_dbu $band_top] $right [ord::microns_to_dbu $strip_bottom]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right \
        && [$box yMin] <= [$channel yMin] && [$box yMax] >= [$channel yMax]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      miss "$name has no hard placement blockage"
    }
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $channel]} {
        miss "row [$row getName] reaches into $name"
      }
    }
    pass "$name: blocked, no row"

    # Global placement puts cells into the channels in spite of their blockages, some of them wholly
    # inside, and legalization moves them out onto rows, so cells are judged only once legalized.
    set inside 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "UNPLACED" && [overlaps [$inst getBBox] $channel]} {
        if {$legalized} {
          miss "[$inst getName] is placed in $name"
        }
        incr inside
      }
    }
    if {$legalized} {
      pass "$name: no cell"
    } else {
      not_judged "cells in $name ($inside now), judged after legalization"
    }
  }
  foreach lane $lanes {
    set keepout [odb::Rect]
    set box [$lane getBBox]
    set halo [ord::microns_to_dbu $lane_halo]
    $keepout init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keepout]} {
        miss "row [$row getName] reaches into the keep-out of [$lane getName]"
      }
    }
  }
  pass "no row in the lanes' keep-outs"
}

# pins: every port on its edge, in its file's order, south lane pins of the top above the lanes' own
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
proc read_order {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } elseif {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  return $names
}
if {$design eq "drv_lane"} {
  set groups [list south [read_order flow/pins/drv_lane.south] north [read_order flow/pins/drv_lane.north]]
} else {
  set south {}
  foreach number {0 1 2 3} {
    foreach name [read_order flow/pins/drv_lane.south] {
      set top_name [string map [list dac_ dac$number\_ fclk fclk$number lclk_rst_n lclk${number}_rst_n] $name]
      lappend south [expr {$name eq "lclk" ? "lclk$number" : $top_name}]
    }
  }
  set groups [list south $south south [read_order flow/pins/drv_top.channel_west] \
    south [read_order flow/pins/drv_top.column] south [read_order flow/pins/drv_top.channel_east] \
    west [read_order flow/pins/drv_top.west] east [read_order flow/pins/drv_top.east]]
}
set listed {}
foreach {edge names} $groups {
  set previous ""
  foreach name $names {
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      miss "pin $name of the order files is no port"
      continue
    }
    if {[edge_of $bterm] ne $edge} {
      miss "pin $name is on the [edge_of $bterm] edge, not the $edge"
    }
    set box [$bterm getBBox]
    set position [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
    if {$edge in {south north} && $previous ne "" && $position <= $previous} {
      miss "pin $name is out of order"
    }
    set previous $position
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    miss "port [$bterm getName] is in no pin order file"
  }
}
if {$design eq "drv_top"} {
  set lane_master [[ord::get_db] findMaster drv_lane]
  foreach lane $lanes {
    regexp {(\d)[^\d]*$} [$lane getName] -> number
    lassign [$lane getLocation] lane_x
    foreach name [read_order flow/pins/drv_lane.south] {
      set top_name [expr {$name eq "lclk" ? "lclk$number" : [string map [list dac_ dac$number\_ fclk fclk$number lclk_rst_n lclk${number}_rst_n] $name]}]
      set lane_box [[$lane_master findMTerm $name] getBBox]
      set top_box [[$block findBTerm $top_name] getBBox]
      if {$lane_x + ([$lane_box xMin] + [$lane_box xMax]) / 2 != ([$top_box xMin] + [$top_box xMax]) / 2} {
        miss "$top_name is not directly below [$lane getName]/$name"
      }
    }
  }
  foreach name {core_clk core_rst_n} {
    set box [[$block findBTerm $name] getBBox]
    if {[microns [$box xMin]] < $column_left || [microns [$box xMax]] > $column_right} {
      miss "$name is not in the central column"
    }
  }
}
pass "[llength $listed] pins checked"

# layers: the settings and every pin and supply shape within the level's own layers
if {[lindex $signal_layers($design) 1] ne $target_signal_layer($design)} {
  miss "settings route $design up to [lindex $signal_layers($design) 1], target $target_signal_layer($design)"
}
if {$supply_top_layer($design) ne $target_supply_layer($design)} {
  miss "settings put $design's supply up to $supply_top_layer($design), target $target_supply_layer($design)"
}
set signal_limit [lsearch $layer_order $target_signal_layer($design)]
set supply_limit [lsearch $layer_order $target_supply_layer($design)]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
      if {[lsearch $layer_order $layer] > $limit} {
        miss "pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $supply_limit} {
        miss "$net has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
pass "layers up to $target_signal_layer($design), supply up to $target_supply_layer($design)"

# scan: chains traced from their inputs, balanced, never ending on a synchronizer's first stage
if {$scan_chains != $target_chains} {
  miss "settings ask for $scan_chains chains, target $target_chains"
}
proc drives_scan_out {gate} {
  foreach load [[[$gate findITerm Y] getNet] getITerms] {
    set output [[$load getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach port [[$output getNet] getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the scan load of a net, looking through a buffer that repair put on the way
proc next_load {net} {
  set found {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($name eq "SI" && [string match SDFH* $master]) || ($name eq "D" && [string match DLL* $master]) \
      || ($name eq "B" && [string match AND2* $master] && [drives_scan_out [$iterm getInst]])} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      lappend buffers $iterm
    }
  }
  if {[llength $found] == 0} {
    foreach iterm $buffers {
      if {[llength [next_load [[[$iterm getInst] findITerm Y] getNet]]] == 1} {
        lappend found $iterm
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set loads [next_load $net]
    if {[llength $loads] != 1} {
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      set out_net [[$inst findITerm Y] getNet]
      foreach load [$out_net getITerms] {
        set port_net [[[$load getInst] findITerm Y] getNet]
        foreach port [$port_net getBTerms] {
          if {[$port getName] eq "scan_out\[$bit\]"} {
            set ended 1
          }
        }
      }
      break
    }
    if {[string match SDFH* $master]} {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$length == 0} {
    continue
  }
  if {!$ended} {
    miss "chain from scan_in\[$bit\] does not reach scan_out\[$bit\] through a gate"
  }
  if {[string match *stage1* $last]} {
    miss "chain from scan_in\[$bit\] ends on the synchronizer stage $last"
  }
  lappend chains $length
  incr stitched $length
}
if {[llength $chains] != $target_chains} {
  miss "[llength $chains] chains, target $target_chains"
}
if {$stitched != $scan_flops} {
  miss "$stitched of $scan_flops scan flops are in a chain"
}
if {[llength $chains] && [tcl::mathfunc::max {*}$chains] > 1.05 * [tcl::mathfunc::min {*}$chains] + 2} {
  miss "chains of $chains flops are not balanced"
}
pass "chains of $chains flops"

set summary "$listed_misses listed misses, $unjudged items not judged"
if {$misses} {
  puts "$design: $misses misses, $summary"
  exit 1
}
if {$listed_misses || $unjudged} {
  puts "$design: no miss outside the list, $summary"
} else {
  puts "$design: floorplan and scan targets met"
}
