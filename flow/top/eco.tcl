source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/finish.tcl
source [file dirname [info script]]/clock_fixes.tcl

# settings
set setup_margin 10
set hold_margin 3
# Sign-off read setup about 4 ps below the flow's final figure (-2.4 ps where the flow read
# +1.8 ps), so registers still under this after the repairs get useful skew.
set setup_goal 10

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
# The clock fixes come first: clock gates with many buffers behind them are cloned and
# slow clock drivers sized up in round 1, and in round 2, on the extracted result of
# round 1, a buffer ahead of a gate with room on its enable and late registers is taken
# out. In every round the top's registers and memories are then brought into the window
# that keeps the skew across the hierarchy (clock_fixes.tcl): early ones are delayed in
# each, late ones sped up from round 2 to the one before the last, once the gates have
# been mended. In the last two rounds, registers still short of the setup goal get useful
# skew.
set rounds 5
# Skew across the hierarchy, against the specification's 120 ps with 5 ps kept on each
# side: flat timing of the partition's layout in the top puts its registers and memories
# 232.1 to 291.0 ps after its clock pin at the slow corner with its derates. Those
# figures belong to the partition's layout, and are measured again when it changes.
# The top's window starts 6 ps before the partitions' earliest sink: the top's registers
# crowd from there up, and its latest sinks are the harder to move. Flat timing read the
# top's latest sinks 6 ps later than this stage does.
set partition deconv_phase
set inside_early 232.1
set inside_late 291.0
set skew_limit 120
set skew_margin 5
set window_below 9
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc eco_round {round} {
    global setup_margin hold_margin clock_sizes partition inside_early inside_late skew_limit skew_margin window_below
    remove_fillers
    global_route -start_incremental -allow_congestion
    if {$round == 1} {
        clone_heavy_gates 2
        size_up_clock_drivers 85 $clock_sizes
    } elseif {$round == 2} {
        bypass_late_gates 10 30
    }
    # Sizing up a late sink's driver speeds its other loads too, so the last round only
    # delays sinks that came out early.
    set window [flat_window $partition $inside_early $inside_late $skew_limit $skew_margin $window_below]
    balance_top_sinks $partition $window BUFx4_ASAP7_75t_L 25 $clock_sizes [expr {$round >= 2 && $round < $::rounds}]
    if {$round >= $::rounds - 1} {
        delay_critical_captures $::setup_goal [lindex $window 1] {BUFx4_ASAP7_75t_L 25 BUFx2_ASAP7_75t_L 18}
    }
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion
}
for {set round 1} {$round <= $rounds} {incr round} {
    eco_round $round
    flow_hook eco
    finish_route 8_eco
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "eco: round $round ends at [format %.1f $setup] ps setup and [format %.1f $hold] ps hold"
}
