source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl

load_stage $::env(RESULTS)/6_groute.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

flow_hook route
detailed_route -output_drc $::env(REPORTS)/7_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M6 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/7_route.spef
read_spef $::env(RESULTS)/7_route.spef
report_stage 7_route
save_stage 7_route
write_def $::env(RESULTS)/7_route.def
write_verilog $::env(RESULTS)/7_route.v
