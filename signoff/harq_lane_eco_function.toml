# Function checks of the lane's ECO design, on the sources that make eco-src patches
include = "signoff/harq_lane.limits.toml"
design = "designs/harq_lane_eco.json"

[[macro]]
name = "fakeram_256x128"

# Scan chains are added by the layout flow, so the mutants are judged with scan_en at 0 as in
# the frozen lane's configuration.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are added by the layout flow after synthesis"
