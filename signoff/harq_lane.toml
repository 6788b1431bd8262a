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

# Partition port budgets, one set for all four placements (derived in the
# specification, section Lane port budgets)
[[timing.port]]
name = ["rst_n", "cmd_*", "beat_*", "stat_*", "busy"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in at the floorplan and stitched after global placement. The RTL
# declares the scan ports with scan_out tied low, so functional mode is compared with
# scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are added by the layout flow after synthesis"
