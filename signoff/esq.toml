include = "signoff/esq.limits.toml"
design = "design.json"
patience = 3

[vars]
views = "views"

[files]
synth = "build/synth/esq/esq.v"
def = "build/flow/esq/results/asap7/esq/base/6_final.def"
gds = "build/flow/esq/results/asap7/esq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esq.shift.sdc"]

[[macro]]
name = "esq_lane"
lef = "build/$views/esq_lane/esq_lane.lef"
gds = "build/$views/esq_lane/esq_lane.gds"
lib = { slow = "build/$views/esq_lane/esq_lane_slow.lib", typical = "build/$views/esq_lane/esq_lane_typical.lib", fast = "build/$views/esq_lane/esq_lane_fast.lib" }

[[macro]]
name = "esq_egress"
lef = "build/$views/esq_egress/esq_egress.lef"
gds = "build/$views/esq_egress/esq_egress.gds"
lib = { slow = "build/$views/esq_egress/esq_egress_slow.lib", typical = "build/$views/esq_egress/esq_egress_typical.lib", fast = "build/$views/esq_egress/esq_egress_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3705]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.18525]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3705]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "constant_output"
names = ["out_desc[61]", "out_desc[62]", "out_desc[63]"]
reason = "out_desc bits 63 to 61 are reserved and zero by the interface manual"

[[allow]]
what = "unread_input"
names = ["in_desc[74]", "in_desc[75]", "in_desc[76]", "in_desc[77]", "in_desc[78]", "in_desc[79]", "in_desc[80]", "in_desc[81]", "in_desc[82]", "in_desc[83]", "in_desc[84]", "in_desc[85]", "in_desc[86]", "in_desc[87]", "in_desc[88]", "in_desc[89]", "in_desc[90]", "in_desc[91]", "in_desc[92]", "in_desc[93]", "in_desc[94]", "in_desc[95]", "in_desc[96]", "in_desc[97]", "in_desc[98]", "in_desc[99]", "in_desc[100]", "in_desc[101]", "in_desc[102]", "in_desc[103]", "in_desc[104]", "in_desc[105]", "in_desc[106]", "in_desc[107]", "in_desc[108]", "in_desc[109]", "in_desc[110]", "in_desc[111]", "in_desc[112]", "in_desc[113]", "in_desc[114]", "in_desc[115]", "in_desc[116]", "in_desc[117]", "in_desc[118]", "in_desc[119]", "in_desc[120]", "in_desc[121]", "in_desc[122]", "in_desc[123]", "in_desc[124]", "in_desc[125]", "in_desc[126]", "in_desc[127]"]
reason = "in_desc bits 127 to 74 are ignored by the interface manual"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes between the core and APB clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "the four-phase APB handshake, each side's request or acknowledge through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_sync.stage2"]
to = ["u_apb.u_alive_sync.stage1"]
reason = "the synchronized core reset, which the APB side takes through its own two stages to end a transfer that the reset cut"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_sync.stage1"]
modes = ["func"]
reason = "apb_rst_n is asynchronous at the pin and enters only its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_data", "u_apb.held_write"]
to = ["u_apb.access_address", "u_apb.access_data", "u_apb.access_write"]
reason = "held by the APB side from before its request rises until the acknowledge returns, and taken by the core when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held by the core from before its acknowledge rises until the request falls, and taken by the APB side when the synchronized acknowledge arrives"
