include = "signoff/esq_egress.limits.toml"
design = "designs/esq_egress.json"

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
name = "rst"
modes = ["func"]
input_ns = [0.08, 0.34]

[[timing.port]]
name = "advance"
modes = ["func"]
input_ns = [0.03, 0.33]

[[timing.port]]
name = "adv_req"
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "cfg_in*"
modes = ["func"]
input_ns = [0.1, 0.5]

[[timing.port]]
name = "template_access*"
modes = ["func"]
input_ns = [0.1, 0.45]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.12, 0.48]

[[timing.port]]
name = "ev_out*"
modes = ["func"]
output_ns = [0.13, 0.4]

[[timing.port]]
name = "lane_in*"
modes = ["func"]
input_ns = [0.03, 0.63]

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.02, 0.41]

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.01, 0.41]

[[timing.port]]
name = "out_sop"
modes = ["func"]
output_ns = [0.01, 0.39]

[[timing.port]]
name = "out_desc*"
modes = ["func"]
output_ns = [0.01, 0.4]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [-0.03, 0.42]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3705]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.08, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.02, 0.44]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.08, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.02, 5.0]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.08, 3.0]

[[timing.port]]
name = "advance"
modes = ["shift"]
input_ns = [0.03, 3.0]

[[timing.port]]
name = "cfg_in*"
modes = ["shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "template_access*"
modes = ["shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "lane_in*"
modes = ["shift"]
input_ns = [0.03, 3.0]

[[timing.port]]
name = "adv_req"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [0.12, 3.0]

[[timing.port]]
name = "ev_out*"
modes = ["shift"]
output_ns = [0.13, 3.0]

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [0.02, 3.11]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.01, 3.11]

[[timing.port]]
name = "out_sop"
modes = ["shift"]
output_ns = [0.01, 3.09]

[[timing.port]]
name = "out_desc*"
modes = ["shift"]
output_ns = [0.01, 3.1]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [-0.03, 3.09]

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
