include = ["signoff/harq_lane.limits.toml", "signoff/harq_lane_common.toml", "signoff/harq_lane_eco_frozen.toml"]
design = "designs/harq_lane_eco.json"

# The ECO lane: the frozen routed lane with the patch placed and routed by the change stage, and
# the resynthesized ECO RTL as the reference of equiv
[files]
synth = "build/eco/harq_lane/synth/harq_lane.v"
odb = "build/eco/harq_lane/final/harq_lane.odb"
gds = "build/eco/harq_lane/final/harq_lane.gds"

# The [frozen] table is generated from the change stage's list of removed cells
[[rebuilt]]
built = "build/eco/harq_lane/final/frozen.toml"
committed = "signoff/harq_lane_eco_frozen.toml"
