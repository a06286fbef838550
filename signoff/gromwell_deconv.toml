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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and the chains through the top and the four partitions are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch on csr_clk that hands chain 7 over from the register-port flops to the core's flops in shift"

# register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.forward_request", "u_csr_port.completion"]
reason = "the forwarded request enters clk and the completion returns to csr_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.held_write", "u_csr_port.held_addr", "u_csr_port.held_wdata"]
to = ["u_csr_port.reg_write", "u_csr_port.reg_addr", "u_csr_port.reg_wdata"]
reason = "held from two csr_clk cycles before the forwarded request rises, and taken in clk on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_hold"]
to = ["u_csr_port.csr_rdata"]
reason = "held in the core from the access until the request falls, and taken in csr_clk under the synchronized completion"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_csr_port.u_core_running_sync.first_stage", "u_csr_port.u_core_running_sync.second_stage"]
modes = ["func"]
reason = "the core reset releases through reset_sync in clk, and is seen in csr_clk through a second reset_sync that holds acknowledges off while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_reset_sync.first_stage", "u_csr_reset_sync.second_stage"]
modes = ["func"]
reason = "the register-port reset releases through reset_sync in csr_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
to = ["u_csr_port.u_core_running_sync.first_stage", "u_csr_port.u_core_running_sync.second_stage"]
modes = ["func"]
reason = "the synchronized core reset clears the register port's core-running synchronizer in csr_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "each reset asserts at once through the clear of its synchronizer's stages and is held for many cycles; every register behind the synchronizer has a synchronous reset (no ASAP7 scan flop has an asynchronous one) and takes it on the next edges, and the release is synchronous; the bench asserts both resets in mid-traffic (test=reset_core, test=reset_csr)"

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
