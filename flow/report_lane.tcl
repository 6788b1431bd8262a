# Clock tree and slack figures of the lane at every corner, into $report_file
# Slack is read with the SDC's own case analysis, so scan_en is at 0.

set report [open $report_file w]
proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Insertion
# Counted from the lane's clock pin to every register and bank clock pin, at the rising edge.
# A path's tag names its corner.
set clock_pins [get_pins -of [all_registers] -filter "is_clock==1"]
set gate_pins [get_pins -of [get_cells -quiet -filter "ref_name=~ICG*"] -filter "name==CLK"]
sta::worst_slack_cmd max
set latest [dict create SS 0.0 TT 0.0 FF 0.0]
set earliest [dict create SS 1.0 TT 1.0 FF 1.0]
set earliest_late [dict create SS 1.0 TT 1.0 FF 1.0]
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        continue
      }
      if {$side eq "max"} {
        dict set latest $corner [expr {max([dict get $latest $corner], [$path arrival])}]
        dict set earliest_late $corner [expr {min([dict get $earliest_late $corner], [$path arrival])}]
      } else {
        dict set earliest $corner [expr {min([dict get $earliest $corner], [$path arrival])}]
      }
    }
    $paths finish
  }
}
foreach corner {SS TT FF} {
  puts $report [format "clock %s: insertion %s to %s ps, mean %.1f ps at the registers" $corner \
    [ps [dict get $earliest $corner]] [ps [dict get $latest $corner]] [mean_clock_arrival clk $corner]]
}
# Late arrivals alone, as the skew across the hierarchy is measured
foreach corner {SS TT FF} {
  puts $report [format "clock %s late: %s to %s ps at the registers" $corner \
    [ps [dict get $earliest_late $corner]] [ps [dict get $latest $corner]]]
}

# Worst slew over some pins at a corner, and its pin
proc worst_slew {pins corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 3]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Clock pin slew, held to 60 ps at TT
foreach corner {SS TT FF} {
  puts $report [format "clock pin slew %s: %.1f ps at %s" $corner {*}[worst_slew [concat $clock_pins $gate_pins] $corner]]
}

# Clock path slew at every pin of the tree, buffer and gate inputs too, and the tree's cells
if {![llength [info procs clock_loads]]} {
  source flow/clock_slew.tcl
}
set tree_pins [clock_loads [ord::get_db_block] all]
foreach corner {SS TT FF} {
  puts $report [format "clock path slew %s: %.1f ps at %s" $corner {*}[worst_slew $tree_pins $corner]]
}
set tree_buffers 0
set tree_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "ICG*" $master]} {
    incr tree_gates
  } elseif {[string match "BUF*" $master] && [[$inst findITerm Y] getNet] ne "NULL" &&
            [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    incr tree_buffers
  }
}
puts $report "clock tree cells: $tree_buffers buffers, $tree_gates gates"

# Slack
foreach corner {SS TT FF} {
  set scene [sta::find_scene $corner]
  puts $report [format "slack %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps, TNS %s ps" $corner \
    [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
    [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report

set report [open $report_file]
puts [read $report]
close $report

report_clock_latency -scenes SS > $report_file.latency
report_clock_skew -scenes SS >> $report_file.latency
report_clock_skew -hold -scenes FF >> $report_file.latency
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_file.setup
report_checks -path_delay min -scenes {SS FF} -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_file.hold
