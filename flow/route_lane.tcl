# Lane routing
set lane_dir $::env(LANE_DIR)
set out_dir $lane_dir/route
read_db $lane_dir/cts/harq_lane.odb
source flow/corners.tcl

set ::clock_tree_built 1
read_constraints constraints/harq_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells */HB*]

# Global route
# Signals use M2 to M6 and the clock M4 to M6. M1 carries the cells' pins and the rails.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair with global route parasitics
# Slew and capacitance keep 20% in hand for the detours of detailed routing
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold to 13 ps on the global route's estimate. On clean run 3, 99% of the endpoints within
# 20 ps of hold slack read at most 2.2 ps less on the sign-off extraction of the final lane
# (runs/harq_lane_hold_margin_1.rst).
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 13 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt
check_placement -verbose

# Antennas
# The kit's technology LEF holds no antenna rule and the kit has no diode, so the check is
# expected to find nothing.
check_antennas -report_file $out_dir/antenna_global.rpt

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Routed database, written before extraction, which drops the router's patches. Fill goes in
# after the repair stage that follows.
write_db $out_dir/harq_lane.odb

# Figures on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/harq_lane.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $out_dir/harq_lane.spef
}
set_case_analysis 0 [get_ports scan_en]
set report_file $out_dir/route.rpt
source flow/report_lane.tcl
report_design_area
