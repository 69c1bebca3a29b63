include = ["signoff/ofec_top_1200.limits.toml", "flow/top/power_sources.toml"]
design = "designs/ofec_top_1200.json"
name = "ofec_top_1200"

# Release 2.0, the 1.2 GHz grade: the top from the project's sources with clk at 833 ps, on the grade's
# partitions. The rest of this file repeats the top's configuration.
[files]
synth = "build/top_1200/1_synth.v"
def = "build/top_1200/14_final.def"
gds = "build/top_1200/ofec_top.gds"

# A DSP takes the grade in place of release 1.3 with the same die, pins and pin order, so the start is release
# 1.3's final top layout, which make signoff builds first.
[frozen]
start = "build/revision/14_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/ofec_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_top_1200.shift.sdc"]

# port budgets
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# The functional ports keep their budgets in shift mode, where the shared constraints time them too.
[[timing.port]]
name = ["pay_valid", "pay_sof", "pay_data"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["row_valid", "row_bstart", "row_data"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata"]
modes = ["shift"]
output_ns = [0.0, 1.25]

# partitions and the history banks inside the lanes
[[macro]]
name = "ofec_lane"
lef = "build/ofec_lane_1200/ofec_lane.lef"
report = "build/signoff/ofec_lane_1200/report.json"
gds = "build/ofec_lane_1200/6_final.gds"
lib = { slow = "build/ofec_lane_1200/ofec_lane.slow.lib", typical = "build/ofec_lane_1200/ofec_lane.typical.lib", fast = "build/ofec_lane_1200/ofec_lane.fast.lib" }

[[macro]]
name = "ofec_gearbox"
lef = "build/ofec_gearbox_1200/ofec_gearbox.lef"
report = "build/signoff/ofec_gearbox_1200/report.json"
gds = "build/ofec_gearbox_1200/6_final.gds"
lib = { slow = "build/ofec_gearbox_1200/ofec_gearbox.slow.lib", typical = "build/ofec_gearbox_1200/ofec_gearbox.typical.lib", fast = "build/ofec_gearbox_1200/ofec_gearbox.fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# ports that the RTL leaves unused
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer gets the OKAY response, so hresp is tied low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "byte lanes, transfer sizes, sequential hints and reserved data bits, which the register block ignores"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_bus.u_sync_released.stage1"]
reason = "rst_n into ofec_sync on hclk, where it decides whether hresetn clears the held configuration"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two flip-flops of ofec_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n around its synchronizer while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus.request_q", "u_regs.u_bus.select_q"]
to = ["u_regs.u_control.u_sync_request.stage1", "u_regs.u_control.u_sync_select.stage1"]
reason = "request of the four-phase handshake and select of the two sent copies from hclk, each into ofec_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_control.ack_q", "u_regs.u_control.valid_q", "u_gearbox"]
to = ["u_regs.u_bus.u_sync_ack.stage1", "u_regs.u_bus.u_sync_ready.stage1", "u_regs.u_bus.u_sync_locked.stage1"]
reason = "acknowledge, configured and locked from clk, each into ofec_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus.send_enable_q", "u_regs.u_bus.send_align_q", "u_regs.u_bus.send_relock_q", "u_regs.u_bus.op_snapshot_q"]
reason = "sent copies and snapshot request; clk loads the copy that the synchronized select points at when the synchronized request arrives, and hclk writes a copy only while clk cannot load it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_control.snapshot_q"]
reason = "counter snapshot held by clk from the acknowledge until hclk has copied it, neither reset nor loaded during rst_n; hclk copies it when the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_gearbox.scan_in", "u_lane*.scan_in"]
reason = "the partitions' chain inputs, which their flip-flops take only while scan_en is 1"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after the first placement"
