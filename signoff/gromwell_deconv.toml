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
reason = "loaded in every idle csr_clk cycle and last at the edge that leaves idle, so held from one csr_clk cycle (4 ns) before the forwarded request rises until the port is idle again; bounded to 2000 ps, inside that lead, and taken in clk at the edge after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_hold"]
to = ["u_csr_port.csr_rdata"]
reason = "held in the core from the access until the next access, which the port forwards only after its completion has fallen, and taken in csr_clk under the synchronized completion"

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
from = ["u_core_reset_sync.second_stage", "drain_clear", "u_csr_port.u_port_running_sync.second_stage"]
to = ["u_csr_port.u_core_running_sync.first_stage", "u_csr_port.u_core_running_sync.second_stage"]
modes = ["func"]
reason = "the reset of the crossing's core side, the synchronized core reset held until the drain delay line is clear and the register-port reset seen in clk, clears the register port's core-running synchronizer in csr_clk"

[[crossing]]
scheme = "reset"
from = ["u_csr_reset_sync.second_stage"]
to = ["u_csr_port.u_port_running_sync.first_stage", "u_csr_port.u_port_running_sync.second_stage"]
modes = ["func"]
reason = "the synchronized register-port reset clears the crossing's core side through reset_sync in clk, so a request that it cuts short is dropped from the core's synchronizer"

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
    ["M9", 30.500, 19.000],
    ["M9", 30.500, 22.000],
    ["M9", 30.500, 25.000],
    ["M9", 30.500, 28.000],
    ["M9", 30.500, 31.000],
    ["M9", 25.500, 19.000],
    ["M9", 25.500, 22.000],
    ["M9", 25.500, 25.000],
    ["M9", 25.500, 28.000],
    ["M9", 25.500, 31.000],
    ["M9", 20.500, 19.000],
    ["M9", 20.500, 22.000],
    ["M9", 20.500, 25.000],
    ["M9", 20.500, 28.000],
    ["M9", 20.500, 31.000],
    ["M9", 30.500, 119.000],
    ["M9", 30.500, 122.000],
    ["M9", 30.500, 125.000],
    ["M9", 30.500, 128.000],
    ["M9", 30.500, 131.000],
    ["M9", 25.500, 119.000],
    ["M9", 25.500, 122.000],
    ["M9", 25.500, 125.000],
    ["M9", 25.500, 128.000],
    ["M9", 25.500, 131.000],
    ["M9", 20.500, 119.000],
    ["M9", 20.500, 122.000],
    ["M9", 20.500, 125.000],
    ["M9", 20.500, 128.000],
    ["M9", 20.500, 131.000],
    ["M9", 30.500, 219.000],
    ["M9", 30.500, 222.000],
    ["M9", 30.500, 225.000],
    ["M9", 30.500, 228.000],
    ["M9", 30.500, 231.000],
    ["M9", 25.500, 219.000],
    ["M9", 25.500, 222.000],
    ["M9", 25.500, 225.000],
    ["M9", 25.500, 228.000],
    ["M9", 25.500, 231.000],
    ["M9", 20.500, 219.000],
    ["M9", 20.500, 222.000],
    ["M9", 20.500, 225.000],
    ["M9", 20.500, 228.000],
    ["M9", 20.500, 231.000],
    ["M9", 30.500, 319.000],
    ["M9", 30.500, 322.000],
    ["M9", 30.500, 325.000],
    ["M9", 30.500, 328.000],
    ["M9", 30.500, 331.000],
    ["M9", 25.500, 319.000],
    ["M9", 25.500, 322.000],
    ["M9", 25.500, 325.000],
    ["M9", 25.500, 328.000],
    ["M9", 25.500, 331.000],
    ["M9", 20.500, 319.000],
    ["M9", 20.500, 322.000],
    ["M9", 20.500, 325.000],
    ["M9", 20.500, 328.000],
    ["M9", 20.500, 331.000],
    ["M9", 80.500, 69.000],
    ["M9", 80.500, 72.000],
    ["M9", 80.500, 75.000],
    ["M9", 80.500, 78.000],
    ["M9", 80.500, 81.000],
    ["M9", 75.500, 69.000],
    ["M9", 75.500, 72.000],
    ["M9", 75.500, 75.000],
    ["M9", 75.500, 78.000],
    ["M9", 75.500, 81.000],
    ["M9", 70.500, 69.000],
    ["M9", 70.500, 72.000],
    ["M9", 70.500, 75.000],
    ["M9", 70.500, 78.000],
    ["M9", 70.500, 81.000],
    ["M9", 80.500, 169.000],
    ["M9", 80.500, 172.000],
    ["M9", 80.500, 175.000],
    ["M9", 80.500, 178.000],
    ["M9", 80.500, 181.000],
    ["M9", 75.500, 169.000],
    ["M9", 75.500, 172.000],
    ["M9", 75.500, 175.000],
    ["M9", 75.500, 178.000],
    ["M9", 75.500, 181.000],
    ["M9", 70.500, 169.000],
    ["M9", 70.500, 172.000],
    ["M9", 70.500, 175.000],
    ["M9", 70.500, 178.000],
    ["M9", 70.500, 181.000],
    ["M9", 80.500, 269.000],
    ["M9", 80.500, 272.000],
    ["M9", 80.500, 275.000],
    ["M9", 80.500, 278.000],
    ["M9", 80.500, 281.000],
    ["M9", 75.500, 269.000],
    ["M9", 75.500, 272.000],
    ["M9", 75.500, 275.000],
    ["M9", 75.500, 278.000],
    ["M9", 75.500, 281.000],
    ["M9", 70.500, 269.000],
    ["M9", 70.500, 272.000],
    ["M9", 70.500, 275.000],
    ["M9", 70.500, 278.000],
    ["M9", 70.500, 281.000],
    ["M9", 80.500, 369.000],
    ["M9", 80.500, 372.000],
    ["M9", 80.500, 375.000],
    ["M9", 80.500, 378.000],
    ["M9", 80.500, 381.000],
    ["M9", 75.500, 369.000],
    ["M9", 75.500, 372.000],
    ["M9", 75.500, 375.000],
    ["M9", 75.500, 378.000],
    ["M9", 75.500, 381.000],
    ["M9", 70.500, 369.000],
    ["M9", 70.500, 372.000],
    ["M9", 70.500, 375.000],
    ["M9", 70.500, 378.000],
    ["M9", 70.500, 381.000],
    ["M9", 130.500, 19.000],
    ["M9", 130.500, 22.000],
    ["M9", 130.500, 25.000],
    ["M9", 130.500, 28.000],
    ["M9", 130.500, 31.000],
    ["M9", 125.500, 19.000],
    ["M9", 125.500, 22.000],
    ["M9", 125.500, 25.000],
    ["M9", 125.500, 28.000],
    ["M9", 125.500, 31.000],
    ["M9", 120.500, 19.000],
    ["M9", 120.500, 22.000],
    ["M9", 120.500, 25.000],
    ["M9", 120.500, 28.000],
    ["M9", 120.500, 31.000],
    ["M9", 130.500, 119.000],
    ["M9", 130.500, 122.000],
    ["M9", 130.500, 125.000],
    ["M9", 130.500, 128.000],
    ["M9", 130.500, 131.000],
    ["M9", 125.500, 119.000],
    ["M9", 125.500, 122.000],
    ["M9", 125.500, 125.000],
    ["M9", 125.500, 128.000],
    ["M9", 125.500, 131.000],
    ["M9", 120.500, 119.000],
    ["M9", 120.500, 122.000],
    ["M9", 120.500, 125.000],
    ["M9", 120.500, 128.000],
    ["M9", 120.500, 131.000],
    ["M9", 130.500, 219.000],
    ["M9", 130.500, 222.000],
    ["M9", 130.500, 225.000],
    ["M9", 130.500, 228.000],
    ["M9", 130.500, 231.000],
    ["M9", 125.500, 219.000],
    ["M9", 125.500, 222.000],
    ["M9", 125.500, 225.000],
    ["M9", 125.500, 228.000],
    ["M9", 125.500, 231.000],
    ["M9", 120.500, 219.000],
    ["M9", 120.500, 222.000],
    ["M9", 120.500, 225.000],
    ["M9", 120.500, 228.000],
    ["M9", 120.500, 231.000],
    ["M9", 130.500, 319.000],
    ["M9", 130.500, 322.000],
    ["M9", 130.500, 325.000],
    ["M9", 130.500, 328.000],
    ["M9", 130.500, 331.000],
    ["M9", 125.500, 319.000],
    ["M9", 125.500, 322.000],
    ["M9", 125.500, 325.000],
    ["M9", 125.500, 328.000],
    ["M9", 125.500, 331.000],
    ["M9", 120.500, 319.000],
    ["M9", 120.500, 322.000],
    ["M9", 120.500, 325.000],
    ["M9", 120.500, 328.000],
    ["M9", 120.500, 331.000],
    ["M9", 180.500, 69.000],
    ["M9", 180.500, 72.000],
    ["M9", 180.500, 75.000],
    ["M9", 180.500, 78.000],
    ["M9", 180.500, 81.000],
    ["M9", 175.500, 69.000],
    ["M9", 175.500, 72.000],
    ["M9", 175.500, 75.000],
    ["M9", 175.500, 78.000],
    ["M9", 175.500, 81.000],
    ["M9", 170.500, 69.000],
    ["M9", 170.500, 72.000],
    ["M9", 170.500, 75.000],
    ["M9", 170.500, 78.000],
    ["M9", 170.500, 81.000],
    ["M9", 180.500, 169.000],
    ["M9", 180.500, 172.000],
    ["M9", 180.500, 175.000],
    ["M9", 180.500, 178.000],
    ["M9", 180.500, 181.000],
    ["M9", 175.500, 169.000],
    ["M9", 175.500, 172.000],
    ["M9", 175.500, 175.000],
    ["M9", 175.500, 178.000],
    ["M9", 175.500, 181.000],
    ["M9", 170.500, 169.000],
    ["M9", 170.500, 172.000],
    ["M9", 170.500, 175.000],
    ["M9", 170.500, 178.000],
    ["M9", 170.500, 181.000],
    ["M9", 180.500, 269.000],
    ["M9", 180.500, 272.000],
    ["M9", 180.500, 275.000],
    ["M9", 180.500, 278.000],
    ["M9", 180.500, 281.000],
    ["M9", 175.500, 269.000],
    ["M9", 175.500, 272.000],
    ["M9", 175.500, 275.000],
    ["M9", 175.500, 278.000],
    ["M9", 175.500, 281.000],
    ["M9", 170.500, 269.000],
    ["M9", 170.500, 272.000],
    ["M9", 170.500, 275.000],
    ["M9", 170.500, 278.000],
    ["M9", 170.500, 281.000],
    ["M9", 180.500, 369.000],
    ["M9", 180.500, 372.000],
    ["M9", 180.500, 375.000],
    ["M9", 180.500, 378.000],
    ["M9", 180.500, 381.000],
    ["M9", 175.500, 369.000],
    ["M9", 175.500, 372.000],
    ["M9", 175.500, 375.000],
    ["M9", 175.500, 378.000],
    ["M9", 175.500, 381.000],
    ["M9", 170.500, 369.000],
    ["M9", 170.500, 372.000],
    ["M9", 170.500, 375.000],
    ["M9", 170.500, 378.000],
    ["M9", 170.500, 381.000],
    ["M9", 230.500, 19.000],
    ["M9", 230.500, 22.000],
    ["M9", 230.500, 25.000],
    ["M9", 230.500, 28.000],
    ["M9", 230.500, 31.000],
    ["M9", 225.500, 19.000],
    ["M9", 225.500, 22.000],
    ["M9", 225.500, 25.000],
    ["M9", 225.500, 28.000],
    ["M9", 225.500, 31.000],
    ["M9", 220.500, 19.000],
    ["M9", 220.500, 22.000],
    ["M9", 220.500, 25.000],
    ["M9", 220.500, 28.000],
    ["M9", 220.500, 31.000],
    ["M9", 230.500, 119.000],
    ["M9", 230.500, 122.000],
    ["M9", 230.500, 125.000],
    ["M9", 230.500, 128.000],
    ["M9", 230.500, 131.000],
    ["M9", 225.500, 119.000],
    ["M9", 225.500, 122.000],
    ["M9", 225.500, 125.000],
    ["M9", 225.500, 128.000],
    ["M9", 225.500, 131.000],
    ["M9", 220.500, 119.000],
    ["M9", 220.500, 122.000],
    ["M9", 220.500, 125.000],
    ["M9", 220.500, 128.000],
    ["M9", 220.500, 131.000],
    ["M9", 230.500, 219.000],
    ["M9", 230.500, 222.000],
    ["M9", 230.500, 225.000],
    ["M9", 230.500, 228.000],
    ["M9", 230.500, 231.000],
    ["M9", 225.500, 219.000],
    ["M9", 225.500, 222.000],
    ["M9", 225.500, 225.000],
    ["M9", 225.500, 228.000],
    ["M9", 225.500, 231.000],
    ["M9", 220.500, 219.000],
    ["M9", 220.500, 222.000],
    ["M9", 220.500, 225.000],
    ["M9", 220.500, 228.000],
    ["M9", 220.500, 231.000],
    ["M9", 230.500, 319.000],
    ["M9", 230.500, 322.000],
    ["M9", 230.500, 325.000],
    ["M9", 230.500, 328.000],
    ["M9", 230.500, 331.000],
    ["M9", 225.500, 319.000],
    ["M9", 225.500, 322.000],
    ["M9", 225.500, 325.000],
    ["M9", 225.500, 328.000],
    ["M9", 225.500, 331.000],
    ["M9", 220.500, 319.000],
    ["M9", 220.500, 322.000],
    ["M9", 220.500, 325.000],
    ["M9", 220.500, 328.000],
    ["M9", 220.500, 331.000],
    ["M9", 280.500, 69.000],
    ["M9", 280.500, 72.000],
    ["M9", 280.500, 75.000],
    ["M9", 280.500, 78.000],
    ["M9", 280.500, 81.000],
    ["M9", 275.500, 69.000],
    ["M9", 275.500, 72.000],
    ["M9", 275.500, 75.000],
    ["M9", 275.500, 78.000],
    ["M9", 275.500, 81.000],
    ["M9", 270.500, 69.000],
    ["M9", 270.500, 72.000],
    ["M9", 270.500, 75.000],
    ["M9", 270.500, 78.000],
    ["M9", 270.500, 81.000],
    ["M9", 280.500, 169.000],
    ["M9", 280.500, 172.000],
    ["M9", 280.500, 175.000],
    ["M9", 280.500, 178.000],
    ["M9", 280.500, 181.000],
    ["M9", 275.500, 169.000],
    ["M9", 275.500, 172.000],
    ["M9", 275.500, 175.000],
    ["M9", 275.500, 178.000],
    ["M9", 275.500, 181.000],
    ["M9", 270.500, 169.000],
    ["M9", 270.500, 172.000],
    ["M9", 270.500, 175.000],
    ["M9", 270.500, 178.000],
    ["M9", 270.500, 181.000],
    ["M9", 280.500, 269.000],
    ["M9", 280.500, 272.000],
    ["M9", 280.500, 275.000],
    ["M9", 280.500, 278.000],
    ["M9", 280.500, 281.000],
    ["M9", 275.500, 269.000],
    ["M9", 275.500, 272.000],
    ["M9", 275.500, 275.000],
    ["M9", 275.500, 278.000],
    ["M9", 275.500, 281.000],
    ["M9", 270.500, 269.000],
    ["M9", 270.500, 272.000],
    ["M9", 270.500, 275.000],
    ["M9", 270.500, 278.000],
    ["M9", 270.500, 281.000],
    ["M9", 280.500, 369.000],
    ["M9", 280.500, 372.000],
    ["M9", 280.500, 375.000],
    ["M9", 280.500, 378.000],
    ["M9", 280.500, 381.000],
    ["M9", 275.500, 369.000],
    ["M9", 275.500, 372.000],
    ["M9", 275.500, 375.000],
    ["M9", 275.500, 378.000],
    ["M9", 275.500, 381.000],
    ["M9", 270.500, 369.000],
    ["M9", 270.500, 372.000],
    ["M9", 270.500, 375.000],
    ["M9", 270.500, 378.000],
    ["M9", 270.500, 381.000],
    ["M9", 330.500, 19.000],
    ["M9", 330.500, 22.000],
    ["M9", 330.500, 25.000],
    ["M9", 330.500, 28.000],
    ["M9", 330.500, 31.000],
    ["M9", 325.500, 19.000],
    ["M9", 325.500, 22.000],
    ["M9", 325.500, 25.000],
    ["M9", 325.500, 28.000],
    ["M9", 325.500, 31.000],
    ["M9", 320.500, 19.000],
    ["M9", 320.500, 22.000],
    ["M9", 320.500, 25.000],
    ["M9", 320.500, 28.000],
    ["M9", 320.500, 31.000],
    ["M9", 330.500, 119.000],
    ["M9", 330.500, 122.000],
    ["M9", 330.500, 125.000],
    ["M9", 330.500, 128.000],
    ["M9", 330.500, 131.000],
    ["M9", 325.500, 119.000],
    ["M9", 325.500, 122.000],
    ["M9", 325.500, 125.000],
    ["M9", 325.500, 128.000],
    ["M9", 325.500, 131.000],
    ["M9", 320.500, 119.000],
    ["M9", 320.500, 122.000],
    ["M9", 320.500, 125.000],
    ["M9", 320.500, 128.000],
    ["M9", 320.500, 131.000],
    ["M9", 380.500, 69.000],
    ["M9", 380.500, 72.000],
    ["M9", 380.500, 75.000],
    ["M9", 380.500, 78.000],
    ["M9", 380.500, 81.000],
    ["M9", 375.500, 69.000],
    ["M9", 375.500, 72.000],
    ["M9", 375.500, 75.000],
    ["M9", 375.500, 78.000],
    ["M9", 375.500, 81.000],
    ["M9", 370.500, 69.000],
    ["M9", 370.500, 72.000],
    ["M9", 370.500, 75.000],
    ["M9", 370.500, 78.000],
    ["M9", 370.500, 81.000],
    ["M9", 380.500, 169.000],
    ["M9", 380.500, 172.000],
    ["M9", 380.500, 175.000],
    ["M9", 380.500, 178.000],
    ["M9", 380.500, 181.000],
    ["M9", 375.500, 169.000],
    ["M9", 375.500, 172.000],
    ["M9", 375.500, 175.000],
    ["M9", 375.500, 178.000],
    ["M9", 375.500, 181.000],
    ["M9", 370.500, 169.000],
    ["M9", 370.500, 172.000],
    ["M9", 370.500, 175.000],
    ["M9", 370.500, 178.000],
    ["M9", 370.500, 181.000],
    ["M9", 430.500, 19.000],
    ["M9", 430.500, 22.000],
    ["M9", 430.500, 25.000],
    ["M9", 430.500, 28.000],
    ["M9", 430.500, 31.000],
    ["M9", 425.500, 19.000],
    ["M9", 425.500, 22.000],
    ["M9", 425.500, 25.000],
    ["M9", 425.500, 28.000],
    ["M9", 425.500, 31.000],
    ["M9", 420.500, 19.000],
    ["M9", 420.500, 22.000],
    ["M9", 420.500, 25.000],
    ["M9", 420.500, 28.000],
    ["M9", 420.500, 31.000],
    ["M9", 430.500, 119.000],
    ["M9", 430.500, 122.000],
    ["M9", 430.500, 125.000],
    ["M9", 430.500, 128.000],
    ["M9", 430.500, 131.000],
    ["M9", 425.500, 119.000],
    ["M9", 425.500, 122.000],
    ["M9", 425.500, 125.000],
    ["M9", 425.500, 128.000],
    ["M9", 425.500, 131.000],
    ["M9", 420.500, 119.000],
    ["M9", 420.500, 122.000],
    ["M9", 420.500, 125.000],
    ["M9", 420.500, 128.000],
    ["M9", 420.500, 131.000],
    ["M9", 480.500, 69.000],
    ["M9", 480.500, 72.000],
    ["M9", 480.500, 75.000],
    ["M9", 480.500, 78.000],
    ["M9", 480.500, 81.000],
    ["M9", 475.500, 69.000],
    ["M9", 475.500, 72.000],
    ["M9", 475.500, 75.000],
    ["M9", 475.500, 78.000],
    ["M9", 475.500, 81.000],
    ["M9", 470.500, 69.000],
    ["M9", 470.500, 72.000],
    ["M9", 470.500, 75.000],
    ["M9", 470.500, 78.000],
    ["M9", 470.500, 81.000],
    ["M9", 480.500, 169.000],
    ["M9", 480.500, 172.000],
    ["M9", 480.500, 175.000],
    ["M9", 480.500, 178.000],
    ["M9", 480.500, 181.000],
    ["M9", 475.500, 169.000],
    ["M9", 475.500, 172.000],
    ["M9", 475.500, 175.000],
    ["M9", 475.500, 178.000],
    ["M9", 475.500, 181.000],
    ["M9", 470.500, 169.000],
    ["M9", 470.500, 172.000],
    ["M9", 470.500, 175.000],
    ["M9", 470.500, 178.000],
    ["M9", 470.500, 181.000],
    ["M9", 530.500, 19.000],
    ["M9", 530.500, 22.000],
    ["M9", 530.500, 25.000],
    ["M9", 530.500, 28.000],
    ["M9", 530.500, 31.000],
    ["M9", 525.500, 19.000],
    ["M9", 525.500, 22.000],
    ["M9", 525.500, 25.000],
    ["M9", 525.500, 28.000],
    ["M9", 525.500, 31.000],
    ["M9", 520.500, 19.000],
    ["M9", 520.500, 22.000],
    ["M9", 520.500, 25.000],
    ["M9", 520.500, 28.000],
    ["M9", 520.500, 31.000],
    ["M9", 530.500, 119.000],
    ["M9", 530.500, 122.000],
    ["M9", 530.500, 125.000],
    ["M9", 530.500, 128.000],
    ["M9", 530.500, 131.000],
    ["M9", 525.500, 119.000],
    ["M9", 525.500, 122.000],
    ["M9", 525.500, 125.000],
    ["M9", 525.500, 128.000],
    ["M9", 525.500, 131.000],
    ["M9", 520.500, 119.000],
    ["M9", 520.500, 122.000],
    ["M9", 520.500, 125.000],
    ["M9", 520.500, 128.000],
    ["M9", 520.500, 131.000],
    ["M9", 580.500, 69.000],
    ["M9", 580.500, 72.000],
    ["M9", 580.500, 75.000],
    ["M9", 580.500, 78.000],
    ["M9", 580.500, 81.000],
    ["M9", 575.500, 69.000],
    ["M9", 575.500, 72.000],
    ["M9", 575.500, 75.000],
    ["M9", 575.500, 78.000],
    ["M9", 575.500, 81.000],
    ["M9", 570.500, 69.000],
    ["M9", 570.500, 72.000],
    ["M9", 570.500, 75.000],
    ["M9", 570.500, 78.000],
    ["M9", 570.500, 81.000],
    ["M9", 580.500, 169.000],
    ["M9", 580.500, 172.000],
    ["M9", 580.500, 175.000],
    ["M9", 580.500, 178.000],
    ["M9", 580.500, 181.000],
    ["M9", 575.500, 169.000],
    ["M9", 575.500, 172.000],
    ["M9", 575.500, 175.000],
    ["M9", 575.500, 178.000],
    ["M9", 575.500, 181.000],
    ["M9", 570.500, 169.000],
    ["M9", 570.500, 172.000],
    ["M9", 570.500, 175.000],
    ["M9", 570.500, 178.000],
    ["M9", 570.500, 181.000],
]
sources.VSS = [
    ["M9", 28.000, 69.000],
    ["M9", 28.000, 72.000],
    ["M9", 28.000, 75.000],
    ["M9", 28.000, 78.000],
    ["M9", 28.000, 81.000],
    ["M9", 23.000, 69.000],
    ["M9", 23.000, 72.000],
    ["M9", 23.000, 75.000],
    ["M9", 23.000, 78.000],
    ["M9", 23.000, 81.000],
    ["M9", 18.000, 69.000],
    ["M9", 18.000, 72.000],
    ["M9", 18.000, 75.000],
    ["M9", 18.000, 78.000],
    ["M9", 18.000, 81.000],
    ["M9", 28.000, 169.000],
    ["M9", 28.000, 172.000],
    ["M9", 28.000, 175.000],
    ["M9", 28.000, 178.000],
    ["M9", 28.000, 181.000],
    ["M9", 23.000, 169.000],
    ["M9", 23.000, 172.000],
    ["M9", 23.000, 175.000],
    ["M9", 23.000, 178.000],
    ["M9", 23.000, 181.000],
    ["M9", 18.000, 169.000],
    ["M9", 18.000, 172.000],
    ["M9", 18.000, 175.000],
    ["M9", 18.000, 178.000],
    ["M9", 18.000, 181.000],
    ["M9", 28.000, 269.000],
    ["M9", 28.000, 272.000],
    ["M9", 28.000, 275.000],
    ["M9", 28.000, 278.000],
    ["M9", 28.000, 281.000],
    ["M9", 23.000, 269.000],
    ["M9", 23.000, 272.000],
    ["M9", 23.000, 275.000],
    ["M9", 23.000, 278.000],
    ["M9", 23.000, 281.000],
    ["M9", 18.000, 269.000],
    ["M9", 18.000, 272.000],
    ["M9", 18.000, 275.000],
    ["M9", 18.000, 278.000],
    ["M9", 18.000, 281.000],
    ["M9", 28.000, 369.000],
    ["M9", 28.000, 372.000],
    ["M9", 28.000, 375.000],
    ["M9", 28.000, 378.000],
    ["M9", 28.000, 381.000],
    ["M9", 23.000, 369.000],
    ["M9", 23.000, 372.000],
    ["M9", 23.000, 375.000],
    ["M9", 23.000, 378.000],
    ["M9", 23.000, 381.000],
    ["M9", 18.000, 369.000],
    ["M9", 18.000, 372.000],
    ["M9", 18.000, 375.000],
    ["M9", 18.000, 378.000],
    ["M9", 18.000, 381.000],
    ["M9", 78.000, 19.000],
    ["M9", 78.000, 22.000],
    ["M9", 78.000, 25.000],
    ["M9", 78.000, 28.000],
    ["M9", 78.000, 31.000],
    ["M9", 73.000, 19.000],
    ["M9", 73.000, 22.000],
    ["M9", 73.000, 25.000],
    ["M9", 73.000, 28.000],
    ["M9", 73.000, 31.000],
    ["M9", 68.000, 19.000],
    ["M9", 68.000, 22.000],
    ["M9", 68.000, 25.000],
    ["M9", 68.000, 28.000],
    ["M9", 68.000, 31.000],
    ["M9", 78.000, 119.000],
    ["M9", 78.000, 122.000],
    ["M9", 78.000, 125.000],
    ["M9", 78.000, 128.000],
    ["M9", 78.000, 131.000],
    ["M9", 73.000, 119.000],
    ["M9", 73.000, 122.000],
    ["M9", 73.000, 125.000],
    ["M9", 73.000, 128.000],
    ["M9", 73.000, 131.000],
    ["M9", 68.000, 119.000],
    ["M9", 68.000, 122.000],
    ["M9", 68.000, 125.000],
    ["M9", 68.000, 128.000],
    ["M9", 68.000, 131.000],
    ["M9", 78.000, 219.000],
    ["M9", 78.000, 222.000],
    ["M9", 78.000, 225.000],
    ["M9", 78.000, 228.000],
    ["M9", 78.000, 231.000],
    ["M9", 73.000, 219.000],
    ["M9", 73.000, 222.000],
    ["M9", 73.000, 225.000],
    ["M9", 73.000, 228.000],
    ["M9", 73.000, 231.000],
    ["M9", 68.000, 219.000],
    ["M9", 68.000, 222.000],
    ["M9", 68.000, 225.000],
    ["M9", 68.000, 228.000],
    ["M9", 68.000, 231.000],
    ["M9", 78.000, 319.000],
    ["M9", 78.000, 322.000],
    ["M9", 78.000, 325.000],
    ["M9", 78.000, 328.000],
    ["M9", 78.000, 331.000],
    ["M9", 73.000, 319.000],
    ["M9", 73.000, 322.000],
    ["M9", 73.000, 325.000],
    ["M9", 73.000, 328.000],
    ["M9", 73.000, 331.000],
    ["M9", 68.000, 319.000],
    ["M9", 68.000, 322.000],
    ["M9", 68.000, 325.000],
    ["M9", 68.000, 328.000],
    ["M9", 68.000, 331.000],
    ["M9", 128.000, 69.000],
    ["M9", 128.000, 72.000],
    ["M9", 128.000, 75.000],
    ["M9", 128.000, 78.000],
    ["M9", 128.000, 81.000],
    ["M9", 123.000, 69.000],
    ["M9", 123.000, 72.000],
    ["M9", 123.000, 75.000],
    ["M9", 123.000, 78.000],
    ["M9", 123.000, 81.000],
    ["M9", 118.000, 69.000],
    ["M9", 118.000, 72.000],
    ["M9", 118.000, 75.000],
    ["M9", 118.000, 78.000],
    ["M9", 118.000, 81.000],
    ["M9", 128.000, 169.000],
    ["M9", 128.000, 172.000],
    ["M9", 128.000, 175.000],
    ["M9", 128.000, 178.000],
    ["M9", 128.000, 181.000],
    ["M9", 123.000, 169.000],
    ["M9", 123.000, 172.000],
    ["M9", 123.000, 175.000],
    ["M9", 123.000, 178.000],
    ["M9", 123.000, 181.000],
    ["M9", 118.000, 169.000],
    ["M9", 118.000, 172.000],
    ["M9", 118.000, 175.000],
    ["M9", 118.000, 178.000],
    ["M9", 118.000, 181.000],
    ["M9", 128.000, 269.000],
    ["M9", 128.000, 272.000],
    ["M9", 128.000, 275.000],
    ["M9", 128.000, 278.000],
    ["M9", 128.000, 281.000],
    ["M9", 123.000, 269.000],
    ["M9", 123.000, 272.000],
    ["M9", 123.000, 275.000],
    ["M9", 123.000, 278.000],
    ["M9", 123.000, 281.000],
    ["M9", 118.000, 269.000],
    ["M9", 118.000, 272.000],
    ["M9", 118.000, 275.000],
    ["M9", 118.000, 278.000],
    ["M9", 118.000, 281.000],
    ["M9", 128.000, 369.000],
    ["M9", 128.000, 372.000],
    ["M9", 128.000, 375.000],
    ["M9", 128.000, 378.000],
    ["M9", 128.000, 381.000],
    ["M9", 123.000, 369.000],
    ["M9", 123.000, 372.000],
    ["M9", 123.000, 375.000],
    ["M9", 123.000, 378.000],
    ["M9", 123.000, 381.000],
    ["M9", 118.000, 369.000],
    ["M9", 118.000, 372.000],
    ["M9", 118.000, 375.000],
    ["M9", 118.000, 378.000],
    ["M9", 118.000, 381.000],
    ["M9", 178.000, 19.000],
    ["M9", 178.000, 22.000],
    ["M9", 178.000, 25.000],
    ["M9", 178.000, 28.000],
    ["M9", 178.000, 31.000],
    ["M9", 173.000, 19.000],
    ["M9", 173.000, 22.000],
    ["M9", 173.000, 25.000],
    ["M9", 173.000, 28.000],
    ["M9", 173.000, 31.000],
    ["M9", 168.000, 19.000],
    ["M9", 168.000, 22.000],
    ["M9", 168.000, 25.000],
    ["M9", 168.000, 28.000],
    ["M9", 168.000, 31.000],
    ["M9", 178.000, 119.000],
    ["M9", 178.000, 122.000],
    ["M9", 178.000, 125.000],
    ["M9", 178.000, 128.000],
    ["M9", 178.000, 131.000],
    ["M9", 173.000, 119.000],
    ["M9", 173.000, 122.000],
    ["M9", 173.000, 125.000],
    ["M9", 173.000, 128.000],
    ["M9", 173.000, 131.000],
    ["M9", 168.000, 119.000],
    ["M9", 168.000, 122.000],
    ["M9", 168.000, 125.000],
    ["M9", 168.000, 128.000],
    ["M9", 168.000, 131.000],
    ["M9", 178.000, 219.000],
    ["M9", 178.000, 222.000],
    ["M9", 178.000, 225.000],
    ["M9", 178.000, 228.000],
    ["M9", 178.000, 231.000],
    ["M9", 173.000, 219.000],
    ["M9", 173.000, 222.000],
    ["M9", 173.000, 225.000],
    ["M9", 173.000, 228.000],
    ["M9", 173.000, 231.000],
    ["M9", 168.000, 219.000],
    ["M9", 168.000, 222.000],
    ["M9", 168.000, 225.000],
    ["M9", 168.000, 228.000],
    ["M9", 168.000, 231.000],
    ["M9", 178.000, 319.000],
    ["M9", 178.000, 322.000],
    ["M9", 178.000, 325.000],
    ["M9", 178.000, 328.000],
    ["M9", 178.000, 331.000],
    ["M9", 173.000, 319.000],
    ["M9", 173.000, 322.000],
    ["M9", 173.000, 325.000],
    ["M9", 173.000, 328.000],
    ["M9", 173.000, 331.000],
    ["M9", 168.000, 319.000],
    ["M9", 168.000, 322.000],
    ["M9", 168.000, 325.000],
    ["M9", 168.000, 328.000],
    ["M9", 168.000, 331.000],
    ["M9", 228.000, 69.000],
    ["M9", 228.000, 72.000],
    ["M9", 228.000, 75.000],
    ["M9", 228.000, 78.000],
    ["M9", 228.000, 81.000],
    ["M9", 223.000, 69.000],
    ["M9", 223.000, 72.000],
    ["M9", 223.000, 75.000],
    ["M9", 223.000, 78.000],
    ["M9", 223.000, 81.000],
    ["M9", 218.000, 69.000],
    ["M9", 218.000, 72.000],
    ["M9", 218.000, 75.000],
    ["M9", 218.000, 78.000],
    ["M9", 218.000, 81.000],
    ["M9", 228.000, 169.000],
    ["M9", 228.000, 172.000],
    ["M9", 228.000, 175.000],
    ["M9", 228.000, 178.000],
    ["M9", 228.000, 181.000],
    ["M9", 223.000, 169.000],
    ["M9", 223.000, 172.000],
    ["M9", 223.000, 175.000],
    ["M9", 223.000, 178.000],
    ["M9", 223.000, 181.000],
    ["M9", 218.000, 169.000],
    ["M9", 218.000, 172.000],
    ["M9", 218.000, 175.000],
    ["M9", 218.000, 178.000],
    ["M9", 218.000, 181.000],
    ["M9", 228.000, 269.000],
    ["M9", 228.000, 272.000],
    ["M9", 228.000, 275.000],
    ["M9", 228.000, 278.000],
    ["M9", 228.000, 281.000],
    ["M9", 223.000, 269.000],
    ["M9", 223.000, 272.000],
    ["M9", 223.000, 275.000],
    ["M9", 223.000, 278.000],
    ["M9", 223.000, 281.000],
    ["M9", 218.000, 269.000],
    ["M9", 218.000, 272.000],
    ["M9", 218.000, 275.000],
    ["M9", 218.000, 278.000],
    ["M9", 218.000, 281.000],
    ["M9", 228.000, 369.000],
    ["M9", 228.000, 372.000],
    ["M9", 228.000, 375.000],
    ["M9", 228.000, 378.000],
    ["M9", 228.000, 381.000],
    ["M9", 223.000, 369.000],
    ["M9", 223.000, 372.000],
    ["M9", 223.000, 375.000],
    ["M9", 223.000, 378.000],
    ["M9", 223.000, 381.000],
    ["M9", 218.000, 369.000],
    ["M9", 218.000, 372.000],
    ["M9", 218.000, 375.000],
    ["M9", 218.000, 378.000],
    ["M9", 218.000, 381.000],
    ["M9", 278.000, 19.000],
    ["M9", 278.000, 22.000],
    ["M9", 278.000, 25.000],
    ["M9", 278.000, 28.000],
    ["M9", 278.000, 31.000],
    ["M9", 273.000, 19.000],
    ["M9", 273.000, 22.000],
    ["M9", 273.000, 25.000],
    ["M9", 273.000, 28.000],
    ["M9", 273.000, 31.000],
    ["M9", 268.000, 19.000],
    ["M9", 268.000, 22.000],
    ["M9", 268.000, 25.000],
    ["M9", 268.000, 28.000],
    ["M9", 268.000, 31.000],
    ["M9", 278.000, 119.000],
    ["M9", 278.000, 122.000],
    ["M9", 278.000, 125.000],
    ["M9", 278.000, 128.000],
    ["M9", 278.000, 131.000],
    ["M9", 273.000, 119.000],
    ["M9", 273.000, 122.000],
    ["M9", 273.000, 125.000],
    ["M9", 273.000, 128.000],
    ["M9", 273.000, 131.000],
    ["M9", 268.000, 119.000],
    ["M9", 268.000, 122.000],
    ["M9", 268.000, 125.000],
    ["M9", 268.000, 128.000],
    ["M9", 268.000, 131.000],
    ["M9", 278.000, 219.000],
    ["M9", 278.000, 222.000],
    ["M9", 278.000, 225.000],
    ["M9", 278.000, 228.000],
    ["M9", 278.000, 231.000],
    ["M9", 273.000, 219.000],
    ["M9", 273.000, 222.000],
    ["M9", 273.000, 225.000],
    ["M9", 273.000, 228.000],
    ["M9", 273.000, 231.000],
    ["M9", 268.000, 219.000],
    ["M9", 268.000, 222.000],
    ["M9", 268.000, 225.000],
    ["M9", 268.000, 228.000],
    ["M9", 268.000, 231.000],
    ["M9", 278.000, 319.000],
    ["M9", 278.000, 322.000],
    ["M9", 278.000, 325.000],
    ["M9", 278.000, 328.000],
    ["M9", 278.000, 331.000],
    ["M9", 273.000, 319.000],
    ["M9", 273.000, 322.000],
    ["M9", 273.000, 325.000],
    ["M9", 273.000, 328.000],
    ["M9", 273.000, 331.000],
    ["M9", 268.000, 319.000],
    ["M9", 268.000, 322.000],
    ["M9", 268.000, 325.000],
    ["M9", 268.000, 328.000],
    ["M9", 268.000, 331.000],
    ["M9", 328.000, 69.000],
    ["M9", 328.000, 72.000],
    ["M9", 328.000, 75.000],
    ["M9", 328.000, 78.000],
    ["M9", 328.000, 81.000],
    ["M9", 323.000, 69.000],
    ["M9", 323.000, 72.000],
    ["M9", 323.000, 75.000],
    ["M9", 323.000, 78.000],
    ["M9", 323.000, 81.000],
    ["M9", 318.000, 69.000],
    ["M9", 318.000, 72.000],
    ["M9", 318.000, 75.000],
    ["M9", 318.000, 78.000],
    ["M9", 318.000, 81.000],
    ["M9", 328.000, 169.000],
    ["M9", 328.000, 172.000],
    ["M9", 328.000, 175.000],
    ["M9", 328.000, 178.000],
    ["M9", 328.000, 181.000],
    ["M9", 323.000, 169.000],
    ["M9", 323.000, 172.000],
    ["M9", 323.000, 175.000],
    ["M9", 323.000, 178.000],
    ["M9", 323.000, 181.000],
    ["M9", 318.000, 169.000],
    ["M9", 318.000, 172.000],
    ["M9", 318.000, 175.000],
    ["M9", 318.000, 178.000],
    ["M9", 318.000, 181.000],
    ["M9", 378.000, 19.000],
    ["M9", 378.000, 22.000],
    ["M9", 378.000, 25.000],
    ["M9", 378.000, 28.000],
    ["M9", 378.000, 31.000],
    ["M9", 373.000, 19.000],
    ["M9", 373.000, 22.000],
    ["M9", 373.000, 25.000],
    ["M9", 373.000, 28.000],
    ["M9", 373.000, 31.000],
    ["M9", 368.000, 19.000],
    ["M9", 368.000, 22.000],
    ["M9", 368.000, 25.000],
    ["M9", 368.000, 28.000],
    ["M9", 368.000, 31.000],
    ["M9", 378.000, 119.000],
    ["M9", 378.000, 122.000],
    ["M9", 378.000, 125.000],
    ["M9", 378.000, 128.000],
    ["M9", 378.000, 131.000],
    ["M9", 373.000, 119.000],
    ["M9", 373.000, 122.000],
    ["M9", 373.000, 125.000],
    ["M9", 373.000, 128.000],
    ["M9", 373.000, 131.000],
    ["M9", 368.000, 119.000],
    ["M9", 368.000, 122.000],
    ["M9", 368.000, 125.000],
    ["M9", 368.000, 128.000],
    ["M9", 368.000, 131.000],
    ["M9", 428.000, 69.000],
    ["M9", 428.000, 72.000],
    ["M9", 428.000, 75.000],
    ["M9", 428.000, 78.000],
    ["M9", 428.000, 81.000],
    ["M9", 423.000, 69.000],
    ["M9", 423.000, 72.000],
    ["M9", 423.000, 75.000],
    ["M9", 423.000, 78.000],
    ["M9", 423.000, 81.000],
    ["M9", 418.000, 69.000],
    ["M9", 418.000, 72.000],
    ["M9", 418.000, 75.000],
    ["M9", 418.000, 78.000],
    ["M9", 418.000, 81.000],
    ["M9", 428.000, 169.000],
    ["M9", 428.000, 172.000],
    ["M9", 428.000, 175.000],
    ["M9", 428.000, 178.000],
    ["M9", 428.000, 181.000],
    ["M9", 423.000, 169.000],
    ["M9", 423.000, 172.000],
    ["M9", 423.000, 175.000],
    ["M9", 423.000, 178.000],
    ["M9", 423.000, 181.000],
    ["M9", 418.000, 169.000],
    ["M9", 418.000, 172.000],
    ["M9", 418.000, 175.000],
    ["M9", 418.000, 178.000],
    ["M9", 418.000, 181.000],
    ["M9", 478.000, 19.000],
    ["M9", 478.000, 22.000],
    ["M9", 478.000, 25.000],
    ["M9", 478.000, 28.000],
    ["M9", 478.000, 31.000],
    ["M9", 473.000, 19.000],
    ["M9", 473.000, 22.000],
    ["M9", 473.000, 25.000],
    ["M9", 473.000, 28.000],
    ["M9", 473.000, 31.000],
    ["M9", 468.000, 19.000],
    ["M9", 468.000, 22.000],
    ["M9", 468.000, 25.000],
    ["M9", 468.000, 28.000],
    ["M9", 468.000, 31.000],
    ["M9", 478.000, 119.000],
    ["M9", 478.000, 122.000],
    ["M9", 478.000, 125.000],
    ["M9", 478.000, 128.000],
    ["M9", 478.000, 131.000],
    ["M9", 473.000, 119.000],
    ["M9", 473.000, 122.000],
    ["M9", 473.000, 125.000],
    ["M9", 473.000, 128.000],
    ["M9", 473.000, 131.000],
    ["M9", 468.000, 119.000],
    ["M9", 468.000, 122.000],
    ["M9", 468.000, 125.000],
    ["M9", 468.000, 128.000],
    ["M9", 468.000, 131.000],
    ["M9", 528.000, 69.000],
    ["M9", 528.000, 72.000],
    ["M9", 528.000, 75.000],
    ["M9", 528.000, 78.000],
    ["M9", 528.000, 81.000],
    ["M9", 523.000, 69.000],
    ["M9", 523.000, 72.000],
    ["M9", 523.000, 75.000],
    ["M9", 523.000, 78.000],
    ["M9", 523.000, 81.000],
    ["M9", 518.000, 69.000],
    ["M9", 518.000, 72.000],
    ["M9", 518.000, 75.000],
    ["M9", 518.000, 78.000],
    ["M9", 518.000, 81.000],
    ["M9", 528.000, 169.000],
    ["M9", 528.000, 172.000],
    ["M9", 528.000, 175.000],
    ["M9", 528.000, 178.000],
    ["M9", 528.000, 181.000],
    ["M9", 523.000, 169.000],
    ["M9", 523.000, 172.000],
    ["M9", 523.000, 175.000],
    ["M9", 523.000, 178.000],
    ["M9", 523.000, 181.000],
    ["M9", 518.000, 169.000],
    ["M9", 518.000, 172.000],
    ["M9", 518.000, 175.000],
    ["M9", 518.000, 178.000],
    ["M9", 518.000, 181.000],
    ["M9", 578.000, 19.000],
    ["M9", 578.000, 22.000],
    ["M9", 578.000, 25.000],
    ["M9", 578.000, 28.000],
    ["M9", 578.000, 31.000],
    ["M9", 573.000, 19.000],
    ["M9", 573.000, 22.000],
    ["M9", 573.000, 25.000],
    ["M9", 573.000, 28.000],
    ["M9", 573.000, 31.000],
    ["M9", 568.000, 19.000],
    ["M9", 568.000, 22.000],
    ["M9", 568.000, 25.000],
    ["M9", 568.000, 28.000],
    ["M9", 568.000, 31.000],
    ["M9", 578.000, 119.000],
    ["M9", 578.000, 122.000],
    ["M9", 578.000, 125.000],
    ["M9", 578.000, 128.000],
    ["M9", 578.000, 131.000],
    ["M9", 573.000, 119.000],
    ["M9", 573.000, 122.000],
    ["M9", 573.000, 125.000],
    ["M9", 573.000, 128.000],
    ["M9", 573.000, 131.000],
    ["M9", 568.000, 119.000],
    ["M9", 568.000, 122.000],
    ["M9", 568.000, 125.000],
    ["M9", 568.000, 128.000],
    ["M9", 568.000, 131.000],
]

[[coverage.exclude]]
module = "csr_port"
text = ["default: begin"]
reason = "the port state register only ever holds its five named codes, so no input reaches the default item"
