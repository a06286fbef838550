source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl

# settings
set setup_margin 5
set hold_margin 3

# The routed database with its extracted parasitics, at both corners.
load_stage $::env(RESULTS)/7_route.odb 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/7_route.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Setup and then hold repair on the routed paths. The last misses sit behind hold
# buffers in front of macro pins, so each repair keeps the other's margin.
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

flow_hook eco
detailed_route -output_drc $::env(REPORTS)/8_eco.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -droute_end_iter 12 -verbose 1
check_antennas -report_file $::env(REPORTS)/8_eco.antenna.rpt
filler_placement $::env(FILL_CELLS)
global_connect

save_stage 8_eco
write_def $::env(RESULTS)/8_eco.def
write_verilog $::env(RESULTS)/8_eco.v

file delete $::env(RESULTS)/8_eco.spef
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "eco: no extraction, $message"
    estimate_parasitics -placement
} else {
    write_spef $::env(RESULTS)/8_eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS)/8_eco.spef
    }
}
report_stage 8_eco
report_clock_skew > $::env(REPORTS)/8_eco.skew.rpt
report_clock_latency > $::env(REPORTS)/8_eco.latency.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/8_eco.hold.rpt
