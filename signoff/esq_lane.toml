include = "signoff/esq_lane.limits.toml"
design = "designs/esq_lane.json"
# The timing checks' audit of every port stopped at the default time-out of an hour in the
# lane, with 1,075 of its 2,273 ports done, and took 35 minutes in the egress partition.
patience = 6

[files]
synth = "build/synth/esq_lane/esq_lane.v"
def = "build/flow/esq_lane/results/asap7/esq_lane/base/6_final.def"
gds = "build/flow/esq_lane/results/asap7/esq_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esq_lane.shift.sdc"]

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
name = ["rst", "advance", "lane_id*", "cxb_in*", "cxr_in*", "pqb_in*", "pv_in*", "cfg_in*", "bc_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cxq_out*", "cxb_out*", "pq_out*", "pvb_out*", "cfg_rdata*", "cp_out*", "ev_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lo_out*"
modes = ["func"]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3705]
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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["cxr_in[18]", "cxr_in[19]", "cxr_in[20]", "cxr_in[21]", "cxr_in[22]", "cxr_in[23]", "cxr_in[24]", "cxr_in[25]", "cxr_in[26]", "cxr_in[27]", "cxr_in[28]", "cxr_in[29]", "cxr_in[30]", "cxr_in[31]", "cxr_in[32]", "cxr_in[33]", "cxr_in[34]", "cxr_in[35]", "cxr_in[36]", "cxr_in[37]", "cxr_in[38]", "cxr_in[39]", "cxr_in[40]", "cxr_in[41]", "cxr_in[42]", "cxr_in[43]", "cxr_in[44]", "cxr_in[45]", "cxr_in[46]", "cxr_in[47]", "cxr_in[48]", "cxr_in[49]", "cxr_in[50]", "cxr_in[51]", "cxr_in[52]", "cxr_in[53]", "cxr_in[54]", "cxr_in[55]", "cxr_in[56]", "cxr_in[57]", "cxr_in[58]", "cxr_in[59]", "cxr_in[60]", "cxr_in[61]", "cxr_in[62]", "cxr_in[63]"]
reason = "context bits 63 to 18 are reserved and ignored by the interface manual, and the crossbar carries whole rows"

[[allow]]
what = "unread_input"
names = ["pv_in[1]"]
reason = "the verdict's exceed flag serves the bank's own event count, and the lane needs only valid and drop"
