include = "signoff/gromwell_deconv.limits.toml"
design = "designs/gromwell_deconv.json"
patience = 3

[files]
synth = "build/top/synth/gromwell_deconv.v"
def = "build/top/final/gromwell_deconv.def"
gds = "build/top/final/gromwell_deconv.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "deconv_phase"
lef = "build/phase/abstract/deconv_phase.lef"
gds = "build/phase/final/deconv_phase.gds"
lib = { slow = "build/phase/abstract/deconv_phase_SS.lib", typical = "build/phase/abstract/deconv_phase_TT.lib", fast = "build/phase/abstract/deconv_phase_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gromwell_deconv.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gromwell_deconv.shift.sdc"]

# load level of the power run, e.g. -D run=idle -D load=idle
[vars]
run = "workload"
load = "full"

[power]
workload = "test=$run"
from_ns = "${load}_window_start_ns"
to_ns = "${load}_window_end_ns"
# bump feed points, written by flow/top/pdn.tcl into build/top/power_sources.toml
sources.VDD = [
    ["M9", 23.400, 25.000],
    ["M9", 23.400, 31.000],
    ["M9", 23.400, 119.000],
    ["M9", 23.400, 125.000],
    ["M9", 23.400, 131.000],
    ["M9", 23.400, 219.000],
    ["M9", 23.400, 225.000],
    ["M9", 23.400, 231.000],
    ["M9", 23.400, 319.000],
    ["M9", 23.400, 325.000],
    ["M9", 23.400, 331.000],
    ["M9", 73.400, 69.000],
    ["M9", 73.400, 75.000],
    ["M9", 73.400, 81.000],
    ["M9", 73.400, 169.000],
    ["M9", 73.400, 175.000],
    ["M9", 73.400, 181.000],
    ["M9", 73.400, 269.000],
    ["M9", 73.400, 275.000],
    ["M9", 73.400, 281.000],
    ["M9", 73.400, 369.000],
    ["M9", 73.400, 375.000],
    ["M9", 73.400, 381.000],
    ["M9", 123.400, 25.000],
    ["M9", 123.400, 31.000],
    ["M9", 123.400, 119.000],
    ["M9", 123.400, 125.000],
    ["M9", 123.400, 131.000],
    ["M9", 123.400, 219.000],
    ["M9", 123.400, 225.000],
    ["M9", 123.400, 231.000],
    ["M9", 123.400, 319.000],
    ["M9", 123.400, 325.000],
    ["M9", 123.400, 331.000],
    ["M9", 173.400, 69.000],
    ["M9", 173.400, 75.000],
    ["M9", 173.400, 81.000],
    ["M9", 173.400, 169.000],
    ["M9", 173.400, 175.000],
    ["M9", 173.400, 181.000],
    ["M9", 173.400, 269.000],
    ["M9", 173.400, 275.000],
    ["M9", 173.400, 281.000],
    ["M9", 173.400, 369.000],
    ["M9", 173.400, 375.000],
    ["M9", 173.400, 381.000],
    ["M9", 223.400, 25.000],
    ["M9", 223.400, 31.000],
    ["M9", 223.400, 119.000],
    ["M9", 223.400, 125.000],
    ["M9", 223.400, 131.000],
    ["M9", 223.400, 219.000],
    ["M9", 223.400, 225.000],
    ["M9", 223.400, 231.000],
    ["M9", 223.400, 319.000],
    ["M9", 223.400, 325.000],
    ["M9", 223.400, 331.000],
    ["M9", 273.400, 69.000],
    ["M9", 273.400, 75.000],
    ["M9", 273.400, 81.000],
    ["M9", 273.400, 169.000],
    ["M9", 273.400, 175.000],
    ["M9", 273.400, 181.000],
    ["M9", 273.400, 269.000],
    ["M9", 273.400, 275.000],
    ["M9", 273.400, 281.000],
    ["M9", 273.400, 369.000],
    ["M9", 273.400, 375.000],
    ["M9", 273.400, 381.000],
    ["M9", 323.400, 25.000],
    ["M9", 323.400, 31.000],
    ["M9", 323.400, 119.000],
    ["M9", 323.400, 125.000],
    ["M9", 323.400, 131.000],
    ["M9", 373.400, 69.000],
    ["M9", 373.400, 75.000],
    ["M9", 373.400, 81.000],
    ["M9", 373.400, 169.000],
    ["M9", 373.400, 175.000],
    ["M9", 373.400, 181.000],
    ["M9", 423.400, 25.000],
    ["M9", 423.400, 31.000],
    ["M9", 423.400, 119.000],
    ["M9", 423.400, 125.000],
    ["M9", 423.400, 131.000],
    ["M9", 473.400, 69.000],
    ["M9", 473.400, 75.000],
    ["M9", 473.400, 81.000],
    ["M9", 473.400, 169.000],
    ["M9", 473.400, 175.000],
    ["M9", 473.400, 181.000],
    ["M9", 523.400, 25.000],
    ["M9", 523.400, 31.000],
    ["M9", 523.400, 119.000],
    ["M9", 523.400, 125.000],
    ["M9", 523.400, 131.000],
    ["M9", 573.400, 69.000],
    ["M9", 573.400, 75.000],
    ["M9", 573.400, 81.000],
    ["M9", 573.400, 169.000],
    ["M9", 573.400, 175.000],
    ["M9", 573.400, 181.000],
]
sources.VSS = [
    ["M9", 26.600, 69.000],
    ["M9", 26.600, 75.000],
    ["M9", 26.600, 81.000],
    ["M9", 26.600, 169.000],
    ["M9", 26.600, 175.000],
    ["M9", 26.600, 181.000],
    ["M9", 26.600, 269.000],
    ["M9", 26.600, 275.000],
    ["M9", 26.600, 281.000],
    ["M9", 26.600, 369.000],
    ["M9", 26.600, 375.000],
    ["M9", 26.600, 381.000],
    ["M9", 76.600, 31.000],
    ["M9", 76.600, 119.000],
    ["M9", 76.600, 125.000],
    ["M9", 76.600, 131.000],
    ["M9", 76.600, 219.000],
    ["M9", 76.600, 225.000],
    ["M9", 76.600, 231.000],
    ["M9", 76.600, 319.000],
    ["M9", 76.600, 325.000],
    ["M9", 76.600, 331.000],
    ["M9", 126.600, 69.000],
    ["M9", 126.600, 75.000],
    ["M9", 126.600, 81.000],
    ["M9", 126.600, 169.000],
    ["M9", 126.600, 175.000],
    ["M9", 126.600, 181.000],
    ["M9", 126.600, 269.000],
    ["M9", 126.600, 275.000],
    ["M9", 126.600, 281.000],
    ["M9", 126.600, 369.000],
    ["M9", 126.600, 375.000],
    ["M9", 126.600, 381.000],
    ["M9", 176.600, 31.000],
    ["M9", 176.600, 119.000],
    ["M9", 176.600, 125.000],
    ["M9", 176.600, 131.000],
    ["M9", 176.600, 219.000],
    ["M9", 176.600, 225.000],
    ["M9", 176.600, 231.000],
    ["M9", 176.600, 319.000],
    ["M9", 176.600, 325.000],
    ["M9", 176.600, 331.000],
    ["M9", 226.600, 69.000],
    ["M9", 226.600, 75.000],
    ["M9", 226.600, 81.000],
    ["M9", 226.600, 169.000],
    ["M9", 226.600, 175.000],
    ["M9", 226.600, 181.000],
    ["M9", 226.600, 269.000],
    ["M9", 226.600, 275.000],
    ["M9", 226.600, 281.000],
    ["M9", 226.600, 369.000],
    ["M9", 226.600, 375.000],
    ["M9", 226.600, 381.000],
    ["M9", 276.600, 31.000],
    ["M9", 276.600, 119.000],
    ["M9", 276.600, 125.000],
    ["M9", 276.600, 131.000],
    ["M9", 276.600, 219.000],
    ["M9", 276.600, 225.000],
    ["M9", 276.600, 231.000],
    ["M9", 276.600, 319.000],
    ["M9", 276.600, 325.000],
    ["M9", 276.600, 331.000],
    ["M9", 326.600, 69.000],
    ["M9", 326.600, 75.000],
    ["M9", 326.600, 81.000],
    ["M9", 326.600, 169.000],
    ["M9", 326.600, 175.000],
    ["M9", 326.600, 181.000],
    ["M9", 376.600, 31.000],
    ["M9", 376.600, 119.000],
    ["M9", 376.600, 125.000],
    ["M9", 376.600, 131.000],
    ["M9", 426.600, 69.000],
    ["M9", 426.600, 75.000],
    ["M9", 426.600, 81.000],
    ["M9", 426.600, 169.000],
    ["M9", 426.600, 175.000],
    ["M9", 426.600, 181.000],
    ["M9", 476.600, 31.000],
    ["M9", 476.600, 119.000],
    ["M9", 476.600, 125.000],
    ["M9", 476.600, 131.000],
    ["M9", 526.600, 69.000],
    ["M9", 526.600, 75.000],
    ["M9", 526.600, 81.000],
    ["M9", 526.600, 169.000],
    ["M9", 526.600, 175.000],
    ["M9", 526.600, 181.000],
    ["M9", 576.600, 31.000],
    ["M9", 576.600, 119.000],
    ["M9", 576.600, 125.000],
    ["M9", 576.600, 131.000],
]

[[coverage.exclude]]
module = "csr_port"
text = ["default: begin"]
reason = "the port state register only ever holds its five named codes, so no input reaches the default item"
