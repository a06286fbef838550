source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/finish.tcl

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
# buffers in front of macro pins, so each repair keeps the other's margin. Detailed
# routing can take back what the repair won on the global routes (one round ended at
# -6.5 ps after +7.3 ps before routing), so a second round starts from the extracted
# result when setup or hold still misses.
set rounds 2
proc eco_round {} {
    global setup_margin hold_margin
    remove_fillers
    global_route -start_incremental -allow_congestion
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion
}
for {set round 1} {$round <= $rounds} {incr round} {
    eco_round
    flow_hook eco
    finish_route 8_eco
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "eco: round $round ends at [format %.1f $setup] ps setup and [format %.1f $hold] ps hold"
    if {$setup >= 0 && $hold >= 0} break
}
