# Top routing
set top_dir $::env(TOP_DIR)
set out_dir $top_dir/route
read_db $top_dir/cts/harq.odb
source flow/corners.tcl
foreach corner {SS TT FF} {
  read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
}

set ::clock_tree_built 1
read_constraints constraints/harq_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells */HB*]

# Wide wires on the clock trunk's long nets
# The root net and every trunk net whose pins span 40 um or more run at three times the
# default width and twice the default spacing on the clock's layers M4 to M7. That cuts their
# resistance to a third, and the far ends of the trunk's 70 um segments stay under the SDC's
# 60 ps limit on clock paths at SS. The kit's rules refuse a width on M4 to M7 that is an even
# multiple of the minimum (M4.W.3 to M7.W.3), so the width is three times, not twice. M1 to
# M3, which only reach the pins, keep the default rule.
create_ndr -name clock_trunk_wide -width {M1:M3 *1 M4:M7 *3 M8:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_trunk_* [$inst getName]] && [$inst getName] ne "clkbuf_root"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
    if {$span >= 40.0} {
      assign_ndr -ndr clock_trunk_wide -net [$net getName]
      puts [format "clock trunk net %s: pins span %.1f um, wide rule" [$net getName] $span]
    }
  }
}

# Global route
# Signals use M2 to M7 and the clock M4 to M7. The lanes block M1 to M6 inside their outlines,
# so wires between the north pins and the lanes' spine edges run in the spine.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair with global route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt
check_placement -verbose
check_antennas -report_file $out_dir/antenna_global.rpt

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Routed database, written before extraction, which drops the router's patches. Fill goes in
# after the repair stage that follows.
write_db $out_dir/harq.odb

# Figures on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/harq.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $out_dir/harq.spef
}
read_constraints constraints/harq_func.sdc
set report_file $out_dir/route.rpt
source flow/report_lane.tcl
report_design_area
