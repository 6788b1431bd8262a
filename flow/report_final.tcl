# Clock tree and slack figures of a final database on its own extracted wires
set design $::env(DESIGN)
set final_dir $::env(DESIGN_DIR)/final
read_db $final_dir/$design.odb
source flow/corners.tcl
if {$design eq "harq"} {
  foreach corner {SS TT FF} {
    read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
  }
}
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $final_dir/$design.spef
}
set_propagated_clock [all_clocks]

set report_file $final_dir/final.rpt
source flow/report_lane.tcl
