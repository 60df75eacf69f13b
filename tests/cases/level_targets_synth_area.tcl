# bad input: the lane's synthesis report with its chip area a quarter larger, as a changed RTL would give
set expected_miss {drv_lane utilization}
if {$level eq "drv_lane"} {
  set handle [open $synth_stat]
  set text [read $handle]
  close $handle
  regexp {Chip area for module '\\?drv_lane': ([0-9.]+)} $text -> area
  set synth_stat $::env(LEVEL_TARGETS_OUT)/synth_stat.txt
  set handle [open $synth_stat w]
  puts -nonewline $handle [string map [list $area [expr {1.25 * $area}]] $text]
  close $handle
}
