# Modes, macros, port budgets and allowances shared by the frozen lane and the ECO lane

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

# The lane interface sends the status word with zero lane and error fields, which the
# spine's status merger fills in (specification, section Lane interface).
[[allow]]
what = "constant_output"
names = ["stat_data[0]", "stat_data[1]", "stat_data[2]", "stat_data[5]"]
reason = "lane and error fields of the lane's status word are zero by the lane interface; the spine fills them"

# The lane command carries row_len (specification, section Lane interface), but the lane
# counts a codeblock's LLRs from e and takes each LLR's row from its index, so those 17
# command bits are never read.
[[allow]]
what = "unread_input"
names = ["cmd_data[183]", "cmd_data[184]", "cmd_data[185]", "cmd_data[186]", "cmd_data[187]",
         "cmd_data[188]", "cmd_data[189]", "cmd_data[190]", "cmd_data[191]", "cmd_data[192]",
         "cmd_data[193]", "cmd_data[194]", "cmd_data[195]", "cmd_data[196]", "cmd_data[197]",
         "cmd_data[198]", "cmd_data[199]"]
reason = "row_len of the lane command is not needed by the lane, which counts LLRs from e"
