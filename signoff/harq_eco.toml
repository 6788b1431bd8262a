include = ["signoff/harq.limits.toml", "signoff/harq_power.toml", "signoff/harq_common.toml"]
design = "designs/harq_eco.json"

# The ECO lane's views
[vars]
lane_lef = "build/eco/harq_lane/views/harq_lane.lef"
lane_views = "build/eco/harq_lane/views"

# The frozen top's database and netlists, streamed with the ECO lane's GDS. The top's own RTL
# is the same in both designs.
[files]
synth = "build/harq/synth/harq.v"
odb = "build/eco/harq/final/harq.odb"
gds = "build/eco/harq/final/harq.gds"

[[macro]]
name = "harq_lane"
lef = "$lane_lef"
gds = "build/eco/harq_lane/final/harq_lane.gds"
lib = { slow = "$lane_views/harq_lane_SS.lib", typical = "$lane_views/harq_lane_TT.lib", fast = "$lane_views/harq_lane_FF.lib" }

# The top's layout is the frozen top's, cell for cell and wire for wire
[frozen]
start = "build/harq/final/harq.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the ECO changes only the lane; the top takes the ECO lane's views with its own layout unchanged"
