# environment: LEVEL, SIGNOFF_RUN (the level's sign-off output folder), SYNTH_STAT, and LEVEL_TARGETS_CASE for a
# bad input, sourced before the database is read

set level $::env(LEVEL)
set database $::env(SIGNOFF_RUN)/layout/final.odb
set synth_stat $::env(SYNTH_STAT)
set target_utilization [dict get {drv_lane 58.0 drv_top 52.0} $level]
set utilization_tolerance 2.5
set max_slvt_percent 28.0
set max_channel_width 10.0

# a miss exits with 1, a session that cannot run with 2
proc cannot_run {message} {
  puts "level_targets: FAIL cannot run: $message"
  exit 2
}
set misses 0
proc judge {passed item text} {
  global misses level
  if {$passed} {
    puts "level_targets: PASS $level $item: $text"
  } else {
    puts "level_targets: FAIL $level $item: $text"
    incr misses
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

if {[info exists ::env(LEVEL_TARGETS_CASE)] && $::env(LEVEL_TARGETS_CASE) ne ""} {
  source $::env(LEVEL_TARGETS_CASE)
  puts "level_targets: case $::env(LEVEL_TARGETS_CASE) expects a miss in $expected_miss"
}
foreach file [list $database $synth_stat] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}
set handle [open $synth_stat]
set found [regexp "Chip area for module '\\\\?$level': (\[0-9.\]+)" [read $handle] -> synth_area]
close $handle
if {!$found} {
  cannot_run "no chip area of $level in $synth_stat"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  cannot_run "$database holds [$block getName], not $level"
}
if {[llength [info procs edit_design]]} {
  edit_design
}

# cells with a signal pin by flavour, which leaves out taps, fill and decaps, and the level's own macros
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {R 0 L 0 SL 0}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "drv_lane"} {
    lappend lanes $inst
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    continue
  }
  if {![info exists logic($name)]} {
    set logic($name) 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        set logic($name) 1
      }
    }
  }
  if {!$logic($name)} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    cannot_run "cell $name has no flavour of the kit"
  }
  incr cells
  dict incr flavours $flavour
  set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
}
if {!$cells} {
  cannot_run "no cells in $database"
}

# region of a lane's core, or of the top's band and strip (and column, where it has rows), each the extent of its rows
if {$level eq "drv_lane"} {
  set core [$block getCoreArea]
  set region_area [area $core]
  set region_text [format "core %.3f x %.3f um" [microns [expr {[$core xMax] - [$core xMin]}]] [microns [expr {[$core yMax] - [$core yMin]}]]]
} else {
  if {[llength $lanes] != 4} {
    cannot_run "[llength $lanes] lanes in $database"
  }
  set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
  set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
  proc beside_lanes {xMin xMax} {
    global lanes
    foreach lane $lanes {
      if {$xMin < [[$lane getBBox] xMax] && [[$lane getBBox] xMin] < $xMax} {
        return 0
      }
    }
    return 1
  }

  # rows above or below the lanes belong to the strip or the band, rows between them to the column
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[beside_lanes [$box xMin] [$box xMax]]} {
      set part column
    } elseif {[$box yMax] <= $lane_bottom} {
      set part band
    } elseif {[$box yMin] >= $lane_top} {
      set part strip
    } else {
      cannot_run "row [$row getName] crosses a lane"
    }
    lappend extent($part,x) [$box xMin] [$box xMax]
    lappend extent($part,y) [$box yMin] [$box yMax]
  }
  if {[info exists extent(column,x)] && ![beside_lanes [tcl::mathfunc::min {*}$extent(column,x)] [tcl::mathfunc::max {*}$extent(column,x)]]} {
    cannot_run "rows stand in more than one channel"
  }
  set region_area 0.0
  set region_text ""
  # the band and the strip must hold rows; the column counts only where rows stand in it
  foreach part {band column strip} {
    if {$part eq "column" && ![info exists extent($part,x)]} {
      continue
    }
    if {![info exists extent($part,x)]} {
      cannot_run "no rows in the $part"
    }
    set width [microns [expr {[tcl::mathfunc::max {*}$extent($part,x)] - [tcl::mathfunc::min {*}$extent($part,x)]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$extent($part,y)] - [tcl::mathfunc::min {*}$extent($part,y)]}]]
    set region_area [expr {$region_area + $width * $height}]
    append region_text [format "%s %.3f x %.3f um, " $part $width $height]
  }
  set region_text [string range $region_text 0 end-2]
}

# starting utilization from synthesis against the target, and the final one for the record
set starting [expr {100.0 * $synth_area / $region_area}]
set final [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
judge [expr {abs($starting - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "starting %.1f%% (target %.0f%% within %.1f), final %.1f%%, of %.0f um2 (%s)" \
    $starting $target_utilization $utilization_tolerance $final $region_area $region_text]

# SLVT share of the level's cells
set slvt [dict get $flavours SL]
set percent [expr {100.0 * $slvt / $cells}]
judge [expr {$percent <= $max_slvt_percent}] slvt \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%), LVT %d, RVT %d" \
    $slvt $cells $percent $max_slvt_percent [dict get $flavours L] [dict get $flavours R]]
puts "level_targets: cells $level $cells $slvt"

# channels between neighbouring lanes, plain where they hold no row
if {$level eq "drv_top"} {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  foreach index {0 1 2} {
    set left [lindex $lanes $index]
    set right [lindex $lanes [expr {$index + 1}]]
    set gap_left [[$left getBBox] xMax]
    set gap_right [[$right getBBox] xMin]
    set width [microns [expr {$gap_right - $gap_left}]]
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $gap_right && [$box xMax] > $gap_left && [$box yMin] < $lane_top && [$box yMax] > $lane_bottom} {
        incr rows
      }
    }
    set text [format "%s to %s, %.3f um" [$left getName] [$right getName] $width]
    if {$rows} {
      puts "level_targets: figure $level channel$index: $text, $rows rows, no plain channel"
    } else {
      judge [expr {$width <= $max_channel_width}] channel$index "$text, plain (at most $max_channel_width um)"
    }
  }
}

puts "level_targets: done $level with $misses misses"
exit [expr {$misses > 0}]
