set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in the functional mode, which turns every scan mux to its data input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode.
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
set outside [at_mean_arrival clk]

# broadcast from the top: tiles, weight reads, parameters, reset, bist start
set broadcast [get_ports {rst_n tile_* wt_* cfg_* bist_start}]
set_input_delay {*}$outside -max 425 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# results and bist status to the scatter
set results [get_ports {res_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 425 $results
set_output_delay {*}$outside -min 0 $results

# test access
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 425 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
