include = "signoff/harq.limits.toml"
design = "designs/harq.json"

[files]
synth = "build/harq/synth/harq.v"
odb = "build/harq/final/harq.odb"
gds = "build/harq/final/harq.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The lane partition as the top sees it: its abstract and the Liberty views
# written from the placed lane, one corner per session
[[macro]]
name = "harq_lane"
lef = "build/harq_lane/abstract/harq_lane.lef"
lib = { slow = "build/harq/lane_views/harq_lane_SS.lib", typical = "build/harq/lane_views/harq_lane_TT.lib", fast = "build/harq/lane_views/harq_lane_FF.lib" }
