# modes
[[mode]]
name = "func"
sdc = ["constraints/lvcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvcd_shift.sdc"]

# memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is sampled as data by a two-flop synchronizer and a third register, which drive every synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.u_sync.stage1"]
modes = ["func"]
reason = "the APB reset is sampled as data by a two-flop synchronizer and a third register, which drive every synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request_bit", "u_apb.enable_bit", "u_apb.sample_request", "u_apb.sample_ack", "u_ingest.u_extract.commit_ack", "u_reset_core.delayed"]
reason = "single-bit levels of the commit and status handshakes, CTRL.ENABLE and the core's reset state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.staged_map"]
to = ["u_ingest.u_extract.next_map"]
reason = "the staged map is held while COMMIT_PENDING is set and copied only when the synchronized commit request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.sample"]
reason = "the core holds its status snapshot from its request until the synchronized acknowledge returns, and the APB side takes it on that acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the APB-domain scan chain enters the core domain"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[3]"]
reason = "with six lanes the column number fits in bits 2:0, so bit 3 of the lane field is always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "write data bits that no register defines (MAP bits 7 and 30:11)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"
