# Early abstract of the lane for the top: planned outline, signal pins on M4, clk on M5, supply pins on M6
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/floorplan/harq_lane.odb

# The lane routes on M1 to M6 everywhere inside its outline, so those layers are blocked whole
write_abstract_lef -bloat_occupied_layers $lane_dir/abstract/harq_lane.lef
