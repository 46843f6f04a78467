# Sign-off of the lane partition
include = "signoff/attn_lane.limits.toml"
design = "designs/attn_lane.json"
patience = 4

[files]
synth = "build/attn_lane/synth.v"
odb = "build/attn_lane/final.odb"
gds = "build/attn_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/attn_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/attn_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The lane is tested where it stands, by the top's bench, whose SRAMs need models.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
