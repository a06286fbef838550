source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/threshold.tcl

# settings
set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 6
set slvt_share 0.22
set slvt_margin 20

load_stage $::env(RESULTS)/4_place.odb

# The platform's clock wire value is that of the lower layers; the tree runs on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

flow_hook cts
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable \
    {*}$::env(CTS_ARGS)

# port budgets against the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
limit_slvt $slvt_share $slvt_margin

report_stage 5_cts
report_clock_skew > $::env(REPORTS)/5_cts.skew.rpt
report_clock_latency > $::env(REPORTS)/5_cts.latency.rpt
save_stage 5_cts
