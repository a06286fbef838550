source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl

load_stage $::env(RESULTS)/6_groute.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

flow_hook route
# A route that has not converged after a dozen passes is stopped there, and what is
# left stands in the router's report.
detailed_route -output_drc $::env(REPORTS)/7_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -droute_end_iter 12 -verbose 1

# The kit's technology LEF has no antenna rules and no diode cell, so this only checks.
check_antennas -report_file $::env(REPORTS)/7_route.antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 7_route
write_def $::env(RESULTS)/7_route.def
write_verilog $::env(RESULTS)/7_route.v

# Extraction refuses a layout with shorts; the report then falls back to estimates, and
# the shorts stand in the router's report and fail the flow's check.
file delete $::env(RESULTS)/7_route.spef
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "route: no extraction, $message"
    estimate_parasitics -placement
} else {
    write_spef $::env(RESULTS)/7_route.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS)/7_route.spef
    }
}
report_stage 7_route
report_clock_skew > $::env(REPORTS)/7_route.skew.rpt
report_clock_latency > $::env(REPORTS)/7_route.latency.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/7_route.hold.rpt
