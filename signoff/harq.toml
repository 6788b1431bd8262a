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
