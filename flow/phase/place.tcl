source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/threshold.tcl
source [file dirname [info script]]/../../scripts/scan_chains.tcl

# settings
set density 0.70
set scan_flop SDFHx1_ASAP7_75t_L
set chains 8
set slvt_share 0.20
set slvt_margin 20

load_stage $::env(RESULTS)/3_pdn.odb

# first placement, which orders the chains
global_placement -density $density
set order [scan::stitch $scan_flop $chains scan_in scan_out]
scan::write_chains $order $::env(REPORTS)/scan_chains.txt

# A buffer behind every input pin keeps the pin's load to one cell, also where a
# synchronous reset puts a gate between the pin and its capture flop.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# placement with the chains and timing
flow_hook place
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement

# Case analysis on scan_en keeps repair off its net, so it is lifted for this repair
# to give the enable a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# SLVT within its share, with room left for the clock tree and hold repair
estimate_parasitics -placement
limit_slvt $slvt_share $slvt_margin

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_def $::env(RESULTS)/4_place.def
