# Lane routing, fill and the final database
set lane_dir $::env(LANE_DIR)
set out_dir $lane_dir/route
set final_dir $lane_dir/final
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
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt
check_placement -verbose

# Antennas
# The kit's technology LEF holds no antenna rule and the kit has no diode, so the check is
# expected to find nothing.
check_antennas -report_file $out_dir/antenna_global.rpt

# Fill
# Decap and filler cells go in before detailed routing, so the router sees their M1. Each
# threshold flavour needs its own, since a row's implant must match its neighbours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAPx|FILLER)} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Final database and DEF, written before extraction, which drops the router's patches
write_db $final_dir/harq_lane.odb
write_def $final_dir/harq_lane.def
