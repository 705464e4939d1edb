# MACROS
# Our models carry the LEF pin names and write without the kit model's OR of old and new data.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering only its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives both resets from their pins"

[[crossing]]
scheme = "synchroniser"
from = ["req"]
reason = "APB request into the core through the two-flop u_regs.u_req_sync, which is not reset"

[[crossing]]
scheme = "synchroniser"
from = ["ack"]
reason = "core acknowledge into the APB side through the two-flop u_apb.u_ack_sync, which is not reset"

[[crossing]]
scheme = "qualified"
from = ["held_addr", "held_write", "held_wdata"]
gated_by = ["u_regs.req_sync"]
reason = "held APB transfer, stable while req is up and captured by the core only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["resp_rdata", "resp_error"]
gated_by = ["u_apb.ack_sync"]
reason = "held core response, stable while ack is up and taken by the APB side only on the synchronized ack"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*", "scan_enable"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low and scan_in and scan_enable are unread in RTL, and scan_enable reaches the scan flops and clock gates only in the netlist"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "the received byte count wraps at 16 bits, so the top six bits of the 22-bit byte field are not used"
