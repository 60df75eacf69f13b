proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# the fclk window's cells and nets stay as set while the rest is repaired, and its ports are left out:
# with both corners loaded, fclk takes the slow corner's latency at the fast one too, so the window is
# judged one corner a session; the launch registers stay free, because hold buffers on their inputs need that
# the design's ports that match the window's patterns; the timer's get_ports stops with a Tcl error on a
# bus pattern that names no port, as at the top, where the window ports are the lanes' own
proc window_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# at the top, the window is a hardened block's own and reaches the pins through port buffers: the walk back
# from each port stops at the block, and those buffers are held, on the dac bits and on the forwarded clocks alike
proc hold_window {ports forwarded} {
  set block [ord::get_db_block]
  set cells {}
  set launch_nets {}
  set block_pins 0
  set ports [window_port_names $ports]
  if {![llength $ports]} {
    return {}
  }
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {[[$inst getMaster] isBlock]} {
        incr block_pins
        break
      }
      lappend cells $inst
      if {[[$inst getMaster] isSequential]} {
        lappend launch_nets [[$inst findITerm CLK] getNet]
        break
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
  }
  if {![llength $launch_nets] && !$block_pins} {
    return {}
  }
  foreach launch_net [lsort -unique $launch_nets] {
    foreach iterm [$launch_net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  foreach name [window_port_names $forwarded] {
    set net [[$block findBTerm $name] getNet]
    while {$net ni $launch_nets && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      lappend cells $inst
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
  }
  set objects {}
  foreach inst [lsort -unique $cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend objects $inst
    }
  }
  set objects [lsort -unique $objects]
  foreach object $objects {
    $object setDoNotTouch 1
  }
  set_false_path -to [get_ports $ports]
  return $objects
}

proc release_window {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

# repair keeps to synthesis's cells, which leave out the kit's delay cells (HB*, under *xp*)
proc set_repair_cells {} {
  source flow/settings/synth.tcl
  set_dont_use [get_lib_cells [lmap pattern $dont_use_cells {string cat */ $pattern}]]
}

# hold repair alone may also use the delay cells; allowed for every repair, they became repeaters on long
# wires (143 HB1xp67 in the top's routed netlist, one driving 35 fF at 845 ps slew on the worst setup path)
proc repair_hold {args} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells */HB*]
}

# worst setup and hold slack and setup TNS at each corner, the window's ports aside once they are held
proc report_corner_slack {{file ""}} {
  set lines {}
  foreach corner [sta::scenes] {
    # the worst path of every group, sorted, since one search alone gives the first group's; a path
    # object is read before the next search, which frees it
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend lines [format "%-8s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner $setup $tns $hold]
  }
  if {$file eq ""} {
    puts [join $lines "\n"]
  } else {
    set handle [open $file a]
    puts $handle [join $lines "\n"]
    close $handle
  }
}

# fclk window trim: every threshold flavour of the logic cells on each dac bit's path and of the cells on
# the fclk path is timed at the slow and the fast corner, one session each and both at once, and the mix
# with the widest margin over every bit and both corners is swapped in; a flavour swap keeps the footprint,
# so routes stand
proc trim_window {odb {spef_pattern ""}} {
  global out_dir
  set sessions {}
  foreach corner {SS FF} {
    set report $out_dir/reports/window_trim_$corner.txt
    set log $out_dir/logs/window_trim_$corner.log
    set env_args [list ODB=$odb CORNER=$corner TRIM_REPORT=$report]
    if {$spef_pattern ne ""} {
      lappend env_args SPEF=[string map [list CORNER $corner] $spef_pattern]
    }
    set threads [expr {max(1, $::env(THREADS) / 2)}]
    set command "env $env_args openroad -no_init -exit -threads $threads flow/window_trim.tcl > $log 2>&1; echo \$?"
    dict set sessions $corner [open [list | sh -c $command] r]
  }
  set tables {}
  dict for {corner pipe} $sessions {
    set status [string trim [read $pipe]]
    close $pipe
    if {$status ne "0"} {
      fail "window trim at $corner stopped, see $out_dir/logs/window_trim_$corner.log"
    }
    set handle [open $out_dir/reports/window_trim_$corner.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line side name cells variant setup hold
      dict set tables $side $name cells $cells
      dict set tables $side $name $corner,[join $variant +] [list $setup $hold]
    }
    close $handle
  }

  # slack of a mix: each bit's own as it stands, plus the shifts that its cells and the fclk path give
  set fclk [dict get $tables fclk]
  set fclk_name [lindex [dict keys $fclk] 0]
  set fclk_cells [dict get $fclk $fclk_name cells]
  set best_margin -inf
  foreach key [dict keys [dict get $fclk $fclk_name]] {
    if {![string match SS,* $key]} {
      continue
    }
    set fclk_variant [string range $key 3 end]
    set margin inf
    set choice {}
    dict for {port entries} [dict get $tables data] {
      set bit_best -inf
      dict for {key value} $entries {
        if {![string match SS,* $key]} {
          continue
        }
        set variant [string range $key 3 end]
        set bit_margin inf
        foreach corner {SS FF} {
          lassign [dict get $tables base $port $corner,] setup hold
          lassign [dict get $entries $corner,$variant] setup_shift hold_shift
          lassign [dict get $fclk $fclk_name $corner,$fclk_variant] fclk_setup fclk_hold
          set bit_margin [expr {min($bit_margin, $setup + $setup_shift + $fclk_setup, $hold + $hold_shift + $fclk_hold)}]
        }
        if {$bit_margin > $bit_best} {
          set bit_best $bit_margin
          set bit_choice $variant
        }
      }
      set margin [expr {min($margin, $bit_best)}]
      dict set choice $port [list $bit_choice $bit_best]
    }
    if {$margin > $best_margin} {
      set best_margin $margin
      set best [list $fclk_variant $choice]
    }
  }

  # swap in the chosen flavours
  lassign $best fclk_variant choice
  set pairs [list $fclk_cells $fclk_variant]
  set report [open $out_dir/reports/window_trim.txt w]
  puts $report "fclk path [split $fclk_variant +]"
  dict for {port entry} $choice {
    lassign $entry variant margin
    lappend pairs [dict get $tables data $port cells] $variant
    puts $report [format "%-14s %7.1f ps  %s" $port $margin [split $variant +]]
  }
  close $report
  set swapped 0
  foreach {cells variant} $pairs {
    foreach inst $cells master [split $variant +] {
      set inst [[ord::get_db_block] findInst $inst]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swapped
      }
    }
  }
  puts "window trim: fclk path {[split $fclk_variant +]}, $swapped cells swapped, margin [format %.1f $best_margin] ps"
  return $best_margin
}
