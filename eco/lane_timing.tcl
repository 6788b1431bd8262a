# Setup margin of the routed ECO lane, by flavour swaps in the database alone
# The patch's new cells sit at the end of the C3 sum paths, which the patch stage timed with their
# nets unrouted. Sign-off of the routed patch missed setup at SS by 18.8 ps on one path
# (u_combine.c3_forward_c4 to combine_write_data[57]). A cell swapped for its twin of another
# flavour keeps its footprint, pins and wires, so nothing is placed or routed again.
set in_dir $::env(ECO_TIMING_IN)
set out_dir $::env(ECO_TIMING_DIR)
file mkdir $out_dir
read_db $in_dir/harq_lane.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/harq_lane_func.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $in_dir/harq_lane.spef
}
set_propagated_clock [all_clocks]
source flow/flavour.tcl

proc worst_slack {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}
set setup_before [worst_slack SS max]
set hold_before [worst_slack FF min]

# Setup rounds
# Cells of paths under the margin at SS go to SLVT, as in the frozen lane's last fixes.
set setup_margin 10.0
set swapped_cells {}
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  dict for {inst pin} [paths_cells [find_timing_paths -path_delay max -scenes SS -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $setup_margin]] {
    if {[swap_flavour $inst {L|R} SL]} {
      incr swapped
      lappend swapped_cells [$inst getName]
    }
  }
  puts [format "lane_timing: setup round %d, %d cells to SLVT, WNS at SS %.1f ps" $round $swapped \
    [worst_slack SS max]]
  if {!$swapped} {
    break
  }
}
set setup_after [worst_slack SS max]
set hold_after [worst_slack FF min]
if {$hold_after < 10.0 && $hold_after < $hold_before} {
  error [format "lane_timing: hold at FF fell from %.1f to %.1f ps" $hold_before $hold_after]
}

# Changed cells of the whole ECO
# The patch's counts come from the change stage's list; the swaps here are counted as resized.
set counts [dict create added 0 removed 0 resized 0 swapped 0]
set added_cells [dict create]
set listing [open $in_dir/changed_cells.txt]
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 2} {
    dict incr counts [lindex $line 0]
    if {[lindex $line 0] eq "added"} {
      dict set added_cells [lindex $line 1] 1
    }
  }
}
close $listing

# A swapped cell that the patch added is counted once, as added
set swapped_frozen 0
foreach name $swapped_cells {
  if {![dict exists $added_cells $name]} {
    incr swapped_frozen
  }
}
set frozen_cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict get $counts added] + [dict get $counts removed]}]
# Taps, fill and the SRAMs are not counted, as in the patch's report
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  }
}
set frozen_cells [expr {$frozen_cells - $physical}]
set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] \
  + [dict get $counts swapped] + $swapped_frozen}]

set report [open $out_dir/lane_timing.rpt w]
puts $report "Setup margin of the routed ECO lane"
puts $report [format "setup WNS at SS       %7.1f ps -> %7.1f ps" $setup_before $setup_after]
puts $report [format "hold WNS at FF        %7.1f ps -> %7.1f ps" $hold_before $hold_after]
puts $report "cells to SLVT         [llength $swapped_cells]"
puts $report ""
puts $report "cells of the frozen lane          $frozen_cells"
puts $report "added by the patch                [dict get $counts added]"
puts $report "removed by the patch              [dict get $counts removed]"
puts $report "resized by the patch              [dict get $counts resized]"
puts $report "frozen cells swapped in flavour   $swapped_frozen"
puts $report [format "changed in all                    %d (%.2f%%)" $changed [expr {100.0 * $changed / $frozen_cells}]]
puts $report ""
foreach name $swapped_cells {
  puts $report "swapped $name"
}
close $report

# The wires are unchanged, so the change stage's parasitics stand
write_db $out_dir/harq_lane.odb
write_def $out_dir/harq_lane.def
write_verilog $out_dir/harq_lane.v
file copy -force $in_dir/harq_lane.spef $out_dir/harq_lane.spef
puts [format "lane_timing: %d cells to SLVT, setup at SS %.1f ps, hold at FF %.1f ps, %d cells of %d changed (%.2f%%)" \
  [llength $swapped_cells] $setup_after $hold_after $changed $frozen_cells [expr {100.0 * $changed / $frozen_cells}]]
