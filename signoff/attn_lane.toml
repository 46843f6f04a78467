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

# Port budgets of the partition, derived from the top's broadcast tree: leaf
# registers in the spine drive every input and top registers read every
# output, so each side of the boundary takes 40% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
