include = "signoff/deconv_phase.limits.toml"
design = "designs/deconv_phase.json"
patience = 2

[files]
synth = "build/phase/synth/deconv_phase.v"
def = "build/phase/final/deconv_phase.def"
gds = "build/phase/final/deconv_phase.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and the pin stays so that every partition and the top share one test interface"

[[mode]]
name = "func"
sdc = ["constraints/deconv_phase.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deconv_phase.shift.sdc"]

# load level of the power run, e.g. -D run=idle -D load=idle
[vars]
run = "workload"
load = "full"

[power]
workload = "test=$run"
from_ns = "${load}_window_start_ns"
to_ns = "${load}_window_end_ns"

# the top's broadcast and scatter registers own 60% of the cycle on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
