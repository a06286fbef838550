set_units -time ps -capacitance fF

# tester clocks, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is on, which turns every scan mux to its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so both reset pins act directly and their synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released for the whole shift, which the scan shift
# simulation of the final netlist does too. Their timing is that of the functional mode.
set_case_analysis 1 [get_ports {rst_n csr_rst_n}]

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

# core ports and test access
set core_inputs [get_ports {in_valid in_data[*] out_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_last scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port
set port_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set port_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_port -max 3000 $port_inputs
set_input_delay {*}$register_port -min 0 $port_inputs
set_output_delay {*}$register_port -max 3000 $port_outputs
set_output_delay {*}$register_port -min 0 $port_outputs

# clock crossing
# In shift every scan flop takes its scan input, and the register-port domain joins the
# core's chains through a lockup latch, which is timed. The register-port flops reach the
# core's data inputs only at the request synchronizer's first stage, whose value no scan
# flop takes in shift, and at the scan flops that take the held fields, whose data inputs
# shift does not use; so these inputs have no hold check here. The functional mode times
# the crossing.
set_false_path -hold -from [get_clocks csr_clk] \
    -to [get_pins {u_csr_port.u_request_sync.first_stage*/D u_csr_port.reg_*/D}]
