source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/threshold.tcl

# settings
set hold_margin 6
set slvt_share 0.24
set slvt_margin 15

load_stage $::env(RESULTS)/5_cts.odb 1
set_propagated_clock [all_clocks]

# signals on M2 to M6, the clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(REPORTS)/6_groute.congestion.rpt

estimate_parasitics -global_routing
flow_hook groute

# The scan enable reaches the lane gates across the die, and its tree from placement
# grows past the slew limit once routed. Its case analysis is lifted for this repair,
# and the margin covers what detailed routing adds.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
limit_slvt $slvt_share $slvt_margin

report_stage 6_groute
save_stage 6_groute
