set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 709 [get_ports clk]

# register port clock
create_clock -name csr_clk -period 4000 [get_ports csr_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in the functional mode, which turns every scan mux to its data input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# input stream
set_input_delay {*}$core -max 285 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 285 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# output stream
set_input_delay {*}$core -max 285 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 285 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_last}]

# test access
set_input_delay {*}$core -max 285 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 285 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
# The chains enter the partitions at their scan_in pins, from scan_in[k] and from the
# partition before. Inside, these pins reach only scan inputs, which scan_en at 0 turns
# away, but the partitions' timing views cannot carry scan_en. Setup on these paths is
# false here, which the equivalence of the final netlists to the RTL with scan_en at 0
# proves; hold stays checked, and the shift mode times them in full.
set_false_path -setup -to [get_pins {u_phase*/scan_in[*]}]

# register port
set_input_delay {*}$register_port -max 2000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_port -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {csr_ack csr_rdata[*]}]

# resets
# The core reset asserts asynchronously and is released by its synchronizer, so its
# delay to the synchronizer is bounded to one core period.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# The register-port reset asserts asynchronously and is released by its synchronizer,
# so its delay is bounded to one register-port period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports csr_rst_n]
# no hold check on the asynchronous register-port reset
set_false_path -hold -from [get_ports csr_rst_n]

# clock crossings
# The forwarded request enters the core through a two-flop synchronizer, and the
# synchronized register-port reset clears the crossing's core side through a reset
# synchronizer, both bounded to one core period.
set_max_delay 709 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# The held address, write flag and data load in every idle cycle and last at the edge
# that leaves idle, so they are stable one register-port cycle (4 ns) before the
# forwarded request rises, until the port is idle again after the core has taken them.
# Their bound of half a register-port period lies inside that lead, so they have settled
# at the core's registers before the request can be seen there, and the core takes them
# two synchronizer stages later. They run from the register-port pins on the left edge
# to the core side of the port.
set_max_delay 2000 -ignore_clock_latency -from [get_pins {u_csr_port.held_*/CLK}] -to [get_clocks clk]
# no hold check on that asynchronous crossing
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
# The completion and the core side's reset return through synchronizers, and the read
# word is held in the core until the next access, which comes only after it has been
# taken, so these paths are bounded to one core period too.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# no hold check on the returning crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
