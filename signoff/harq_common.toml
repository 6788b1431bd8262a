# Modes, macros, allowances and crossings shared by the frozen top and the ECO top

[[mode]]
name = "func"
sdc = ["constraints/harq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Scan flops are swapped in at the floorplan and the spine's chains stitched after global
# placement. The RTL declares the scan ports with the spine's scan_out tied low, so functional
# mode is compared with scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are added by the layout flow after synthesis"

# Inputs that the interface defines but the design never reads (interface, Descriptor and
# Registers)
[[allow]]
what = "unread_input"
names = ["desc_data[94]", "desc_data[95]"]
reason = "descriptor bits 95:94 are reserved"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an access starts on psel alone and pready rises one cycle later, so the access phase needs no penable"

[[allow]]
what = "unread_input"
names = ["pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit above bit 4 (CTRL holds 4 lane enables, COUNT_CLEAR 5 clear bits)"

# Crossings between clk and pclk (specification, Register file and crossing)
[[crossing]]
scheme = "synchroniser"
from = ["request"]
to = ["u_regs.u_request_sync.sync_meta"]
gated_by = ["core_link_alive"]
reason = "the APB side's request toggle, synchronized into clk; the synchronizer is held in reset while the link is down"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "core_link_alive"]
reason = "the core's acknowledge toggle and link flag, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["request_index", "request_write", "request_wdata"]
reason = "index and write data held stable by the APB side while its request toggle crosses; the core acts on them only once the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["prdata"]
reason = "read data held by the core from its acknowledge until the next access; prdata loads it only once the synchronized acknowledge matches the request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.reset_meta"]
modes = ["func"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.reset_meta"]
modes = ["func"]
reason = "asynchronous APB reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_link_alive", "core_rst_n"]
modes = ["func"]
reason = "each side's reset state, synchronized into the other side, which holds its end of the handshake in reset"
