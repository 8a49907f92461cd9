[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset input enters only its own two-flop reset synchroniser (u_core_reset_sync, u_apb_reset_sync), whose output is applied as a synchronous reset, since the scan flip-flops have no asynchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req_p", "u_control.commit_ack_c"]
reason = "four-phase commit handshake: the request and the acknowledge each cross through a two-flop synchroniser (u_cdc.u_commit_req_sync, u_cdc.u_commit_ack_sync), and both ends are reset to 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.event_req_c", "u_cdc.event_ack_p"]
reason = "one four-phase handshake for each status event (start error, histogram overrun, drain done), request and acknowledge each through a two-flop synchroniser; the request's synchroniser is cleared by the APB reset, so that a request withdrawn during it never sets a status bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_reset_held", "u_cdc.u_core_reset_sync.q", "u_apb_reset_sync.rst", "u_input.locked"]
reason = "levels through two-flop synchronisers: the core's reset state, held until the APB side has seen it, and that sighting back to the core; the APB side's reset state into the core; the engine's lock for STATUS.LOCKED"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_p", "u_apb.commit_qp_restart_p", "u_apb.commit_resync_p"]
reason = "the configuration registers and the commit flags are held stable from the commit request until its acknowledge has fallen, and the core loads them only through clock gates enabled by the synchronised request (u_cdc.u_commit_req_sync)"

# structure
[[allow]]
what = "constant_output"
names = ["prdata[21]", "prdata[23]", "prdata[26]", "prdata[27]", "prdata[29]", "prdata[31]"]
reason = "no register field reaches above bit 20, and ID (0x53504501 in version 1, 0x53504502 in version 2) has these bits at 0, so no register drives them and they are tied low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
  "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[3]"]
reason = "the registers are word-addressed, pprot is ignored, and no register field reaches above bit 20, so no write reads pwdata bits 31:21 or the byte strobe of bits 31:24"
