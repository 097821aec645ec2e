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
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
