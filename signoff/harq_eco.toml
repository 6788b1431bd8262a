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

# The ECO lane's own passing run, which sign-off would otherwise look for under the lane's name
[[macro]]
name = "harq_lane"
lef = "$lane_lef"
gds = "build/eco/harq_lane/final/harq_lane.gds"
report = "build/signoff/harq_lane_eco/report.json"
lib = { slow = "$lane_views/harq_lane_SS.lib", typical = "$lane_views/harq_lane_TT.lib", fast = "$lane_views/harq_lane_FF.lib" }

# The top's layout is the frozen top's: make eco-top copies the frozen top's database, DEF,
# netlist and parasitics unchanged and streams them with the ECO lane's GDS. A [frozen] table is
# left out because sign-off refuses a start database equal to the final one.
