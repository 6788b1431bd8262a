# Liberty view of the placed lane for the top
suppress_message STA 1212
set corner $::env(VIEW_CORNER)
set out_dir $::env(TOP_DIR)/lane_views
read_db $::env(LANE_DIR)/place/harq_lane.odb

# One corner per session. With several corners loaded, every view gets the slow corner's
# clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# The lane's constraints without their driving cells, which write_timing_model would add into
# every arc. The top derates the view itself, so the lane's own 5% is taken out here; the
# SRAM's 10% stays inside.
set source [open constraints/harq_lane_func.sdc]
set constraints [open $out_dir/harq_lane_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $out_dir/harq_lane_$corner.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name harq_lane_$corner -cell_name harq_lane $out_dir/harq_lane_$corner.lib.tmp

# The placed lane has no clock tree yet. Its model then gives the clock pin min and max clock
# tree paths from the bare clock net (about 600 ps at SS), which OpenSTA subtracts from every
# arc at the top's ideal clock, so those two groups are dropped. Views of the lane after its
# clock tree keep them.
set model [open $out_dir/harq_lane_$corner.lib.tmp]
set view [open $out_dir/harq_lane_$corner.lib w]
set group {}
set depth 0
set dropped 0
foreach line [split [read $model] "\n"] {
  if {![llength $group] && [string trim $line] eq "timing() \{"} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[string match "*clock_tree_path*" [join $group]]} {
        incr dropped
      } else {
        puts $view [join $group "\n"]
      }
      set group {}
    }
    continue
  }
  puts $view $line
}
close $model
close $view
file delete $out_dir/harq_lane_$corner.lib.tmp
if {$dropped != 2} {
  error "lane_views: expected the clock pin's two clock tree paths, found $dropped"
}
