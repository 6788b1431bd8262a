# A database of either level with its cell views, the lane's views at the top, and its constraints
read_db $design_db
source flow/corners.tcl
if {$design eq "harq"} {
  foreach corner {SS TT FF} {
    read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
  }
}
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
