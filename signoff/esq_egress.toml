include = "signoff/esq_egress.limits.toml"
design = "designs/esq_egress.json"
# The timing checks' audit of every port stopped at the default time-out of an hour in the
# lane, with 1,075 of its 2,273 ports done, and took 35 minutes in the egress partition.
patience = 3

[files]
synth = "build/synth/esq_egress/esq_egress.v"
def = "build/flow/esq_egress/results/asap7/esq_egress/base/6_final.def"
gds = "build/flow/esq_egress/results/asap7/esq_egress/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esq_egress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esq_egress.shift.sdc"]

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
name = ["rst", "advance", "cfg_in*", "template_access*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_in*"
modes = ["func"]
input_ns = [0.03, 0.54]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["adv_req", "cfg_rdata*", "ev_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_valid", "out_sop", "out_data*", "out_desc*"]
modes = ["func"]
output_ns = [0.0, 0.32]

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
name = "lane_in*"
modes = ["shift"]
input_ns = [0.03, 3.0]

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
what = "constant_output"
names = ["out_desc[61]", "out_desc[62]", "out_desc[63]"]
reason = "out_desc bits 63 to 61 are reserved and zero by the interface manual"
