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
