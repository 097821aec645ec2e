include = "signoff/esq_lane.limits.toml"
design = "designs/esq_lane.json"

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
name = "bc_out*"
modes = ["func"]
output_ns = [0.0, 0.119]

[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.23]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.289]

[[timing.port]]
name = "lo_out*"
modes = ["func"]
output_ns = [0.0, 0.52]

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
