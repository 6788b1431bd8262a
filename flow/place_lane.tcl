# Lane global placement, scan stitching and placed timing
set lane_dir $::env(LANE_DIR)
set out_dir $lane_dir/place
read_db $lane_dir/floorplan/harq_lane.odb
source flow/kit.tcl

read_constraints constraints/harq_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells for repair
# SLVT is kept for timing repair after the clock tree, where its share is watched.
foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Routing layers M1 to M6, with M2 the lowest for signals
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains
source flow/scan_stitch.tcl

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/timing.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_design_area

# Worst register paths by start, end and depth, for the RTL owners
set summary [open $out_dir/worst_paths.rpt w]
puts $summary [format "%8s %6s  %-50s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set startpoint [get_property $path_end startpoint]
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin ne $startpoint && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  set from [regsub {\$_[A-Z0-9_]+_/.*$} [get_full_name $startpoint] {}]
  set to [regsub {\$_[A-Z0-9_]+_/.*$} [get_full_name [get_property $path_end endpoint]] {}]
  puts $summary [format "%8.1f %6d  %-50s %s" [get_property $path_end slack] $stages $from $to]
}
close $summary

# Clean constraints: every input and output delayed, every register clocked, every endpoint
# constrained, no loop
set setup_problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $setup_problems {
  puts [lindex $problem 0]
  foreach object [lrange $problem 1 20] {
    puts "  $object"
  }
}
if {[llength $setup_problems]} {
  error "placed lane: check_setup is not clean"
}

write_db $out_dir/harq_lane.odb
