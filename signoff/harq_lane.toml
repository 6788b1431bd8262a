include = "signoff/harq_lane.limits.toml"
design = "designs/harq_lane.json"

[files]
synth = "build/harq_lane/synth/harq_lane.v"
odb = "build/harq_lane/final/harq_lane.odb"
gds = "build/harq_lane/final/harq_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
