include = ["signoff/harq_lane.limits.toml", "signoff/harq_lane_common.toml"]
design = "designs/harq_lane.json"

[files]
synth = "build/harq_lane/synth/harq_lane.v"
odb = "build/harq_lane/final/harq_lane.odb"
gds = "build/harq_lane/final/harq_lane.gds"
