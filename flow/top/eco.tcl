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

# The routed database with its extracted parasitics, at both corners. The parasitics
# come ahead of the constraints, as sign-off reads them, since the port budgets count
# from the register nearest the mean clock arrival; read the other way round, the repair
# left out_ready 10 ps short of what it reported, and sign-off read -0.5 ps.
read_db $::env(RESULTS)/7_route.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/7_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# The regions that held the chains' last flops beside their ports during placement are
# dropped, since the repairs place buffers inside them and sign-off's legality check
# takes any other cell in a region as misplaced (22 did).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {![string match tail_region_* [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Every output pin is driven by a buffer of its own. The repairs can leave logic on a pin
# (out_valid came straight from its reset gate), which sign-off refuses.
set block [ord::get_db_block]
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver ne "" && ![string match BUF* [$driver getName]] && ![$driver isBlock]} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name [string map {[ _ ] _} [$port getName]]_port
        incr port_buffers
    }
}
puts "eco: $port_buffers output pins given a buffer"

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
# Hold buffers from an earlier round can stay on a path that its later clock arrivals no
# longer need: one round left three (52 ps at the slow corner) ahead of an input-queue
# register that then missed setup from in_valid by 8.4 ps with 76.7 ps of hold slack at the
# fast corner. On the worst path to each end under the setup goal, the hold buffers with the
# most hold slack through their output come out, as many as that slack pays for at the given
# price each while keeping the given slack; paths through no removed buffer keep their delay,
# and the hold repair that follows mends what is short.
proc shed_hold_buffers {goal price keep} {
    set block [ord::get_db_block]
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $goal -unique_paths_to_endpoint] {
        lappend ends [get_property $path endpoint]
    }
    set removed 0
    set shed_ends 0
    foreach end $ends {
        # one path per group comes back: the worst of them
        set path ""
        foreach candidate [find_timing_paths -path_delay max -to $end] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq "" || [get_property $path slack] > $goal} continue
        set candidates {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {![string match hold*/Y $name]} continue
            set inst [$block findInst [lindex [split $name /] 0]]
            if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
            set hold [get_property $pin slack_min]
            if {$hold eq "INF"} continue
            lappend candidates [list [$inst getName] $hold]
        }
        set chosen {}
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            lassign $candidate name hold
            if {$hold - $price * ([llength $chosen] + 1) < $keep} break
            lappend chosen $name
        }
        if {![llength $chosen]} continue
        set slack [get_property $path slack]
        remove_buffers [get_cells $chosen]
        puts [format "hold buffers: %s at %.1f ps setup loses %d of %d on its worst path" \
            [get_full_name $end] $slack [llength $chosen] [llength $candidates]]
        incr removed [llength $chosen]
        incr shed_ends
    }
    puts "hold buffers: $removed taken out on the worst paths of $shed_ends ends under $goal ps of setup"
}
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
    shed_hold_buffers $::setup_goal 20 15
    # The delays are those read on this layout behind the useful-skew buffers, at their
    # worst: BUFx4 33.0 ps on average and 35.3 at most (9 of them), BUFx2 27.8 and 31.1 (41).
    # At 25 and 18 ps the window let one register come out 12 ps past its top, and flat
    # timing read 122.2 ps of skew.
    if {$round >= $::rounds - 1} {
        delay_critical_captures $::setup_goal [lindex $window 1] {BUFx4_ASAP7_75t_L 36 BUFx2_ASAP7_75t_L 32}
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
