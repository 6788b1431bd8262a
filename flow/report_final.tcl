# Clock tree and slack figures of a final database on its own extracted wires
set design $::env(DESIGN)
set final_dir $::env(DESIGN_DIR)/final
set design_db $final_dir/$design.odb
source flow/read_design.tcl
foreach corner {SS TT FF} {
  read_spef -corner $corner $final_dir/$design.spef
}
set_propagated_clock [all_clocks]

set report_file $final_dir/final.rpt
source flow/report_lane.tcl
