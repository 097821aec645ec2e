include = "signoff/esq.limits.toml"
design = "design.json"
patience = 3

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
lef = "build/views/esq_lane/esq_lane.lef"
gds = "build/views/esq_lane/esq_lane.gds"
lib = { slow = "build/views/esq_lane/esq_lane_slow.lib", typical = "build/views/esq_lane/esq_lane_typical.lib", fast = "build/views/esq_lane/esq_lane_fast.lib" }

[[macro]]
name = "esq_egress"
lef = "build/views/esq_egress/esq_egress.lef"
gds = "build/views/esq_egress/esq_egress.gds"
lib = { slow = "build/views/esq_egress/esq_egress_slow.lib", typical = "build/views/esq_egress/esq_egress_typical.lib", fast = "build/views/esq_egress/esq_egress_fast.lib" }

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
