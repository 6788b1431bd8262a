# Views of the routed lane for the top: Liberty at one corner, and the abstract LEF
set lane_dir $::env(LANE_DIR)
set out_dir $lane_dir/views
set corner $::env(VIEW_CORNER)
read_db $lane_dir/final/harq_lane.odb

# One corner per session. With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
  puts "views: Liberty $lib"
}
read_liberty $::env(SRAM_LIB)
puts "views: Liberty $::env(SRAM_LIB)"

# Parasitics of the routed lane
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/harq_lane_$corner.spef
read_spef $out_dir/harq_lane_$corner.spef

# The lane's constraints without their driving cells, which write_timing_model would add into
# every arc (about 25 ps). The top derates the view itself, so the lane's own 5% is taken out
# here; the SRAM's 10% stays inside.
set source [open constraints/harq_lane_func.sdc]
set constraints [open $out_dir/harq_lane_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $out_dir/harq_lane_$corner.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name harq_lane_$corner -cell_name harq_lane $out_dir/harq_lane_$corner.lib
puts [format "views: clock arrival at the lane's registers %.1f ps at %s" [mean_clock_arrival clk] $corner]

# The lane routes on M1 to M6 everywhere inside its outline, so those layers are blocked whole
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/harq_lane.lef
}
