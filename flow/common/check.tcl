source [file dirname [info script]]/../common/load.tcl

set checks {}
proc result {name passed detail} {
    lappend ::checks [list $name $passed $detail]
}

# A miss listed in signoff/pending under DESIGN_flow_CHECK is reported and passes.
proc pending {name} {
    if {![file exists signoff/pending]} { return 0 }
    set file [open signoff/pending]
    set rows [split [read $file] \n]
    close $file
    foreach row $rows {
        # a reason may hold quotes, so the row is not read as a list
        if {[lindex [split [string trim $row]] 0] eq "$::env(DESIGN)_flow_$name"} { return 1 }
    }
    return 0
}

# Every query of the constraints is watched, so that a pattern that matches nothing is
# caught, also beside others that match.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command watched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list watched_COMMAND {*}$args]]
        if {[lsearch -glob $args -*] < 0} {
            foreach pattern [lindex $args end] {
                if {![llength [uplevel 1 [list watched_COMMAND -quiet $pattern]]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        } elseif {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set routed [expr {[string match *_route $::env(SOURCE)] || [string match *_eco $::env(SOURCE)]}]
set tree [expr {$::env(SOURCE) ni {1_floorplan 2_scan 3_pdn 4_place}}]
# A routed layout's parasitics are read ahead of the constraints, as sign-off reads them,
# since the port budgets count from the register that the constraints find nearest the
# mean clock arrival. Read the other way round, the top's input paths read 5 ps short.
set extracted [expr {$routed && [file exists $::env(RESULTS)/$::env(SOURCE).spef]}]
if {$extracted} {
    read_db $::env(RESULTS)/$::env(SOURCE).odb
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS)/$::env(SOURCE).spef
    }
    set ::clock_tree_built $tree
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
} else {
    load_stage $::env(RESULTS)/$::env(SOURCE).odb $tree
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
result constraints_match [expr {![llength $unmatched]}] [join $unmatched "; "]

# unconstrained endpoints, unclocked registers and loops
if {!$extracted} {
    estimate_parasitics -placement
}
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
# the timer's own notes are not findings; every other line is
set findings {}
foreach line [split $text \n] {
    if {![string match {\[INFO *} [string trim $line]]} { lappend findings $line }
}
set findings [join $findings \n]
result constrained [expr {[string trim $findings] eq ""}] [string range [string trim $findings] 0 400]

# macros inside the core, apart and in an allowed orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend faults "$name turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "$name overlaps another macro"
        }
    }
    lappend boxes $box
}
result macros_legal [expr {![llength $faults]}] [join $faults "; "]

set placed [expr {![catch {check_placement} message]}]
result placement_legal $placed [expr {$placed ? "" : $message}]

# supplies: every cell pin on its net, and each net one connected grid
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend open "$net: $message" }
}
result supplies_connected [expr {![llength $open]}] [join [lrange $open 0 9] "; "]

# routing, once the design is routed
if {$routed} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    result nets_routed [expr {![llength $unrouted]}] [join [lrange $unrouted 0 9] "; "]

    set violations 0
    set report [open $::env(REPORTS)/$::env(SOURCE).drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $report
    result route_drc [expr {$violations == 0 || [pending route_drc]}] "$violations violations"
}

# Negative slack passes only where signoff/pending lists it. Recovery and removal count
# as setup and hold.
proc judge_slack {prefix} {
    foreach side {max min} name {setup_slack hold_slack} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set listed [pending $prefix$name]
        result $prefix$name [expr {$slack >= 0 || $listed}] \
            [format "worst %.1f ps%s" $slack [expr {$slack < 0 && $listed ? ", listed as pending" : ""}]]
    }
}
set sta_recovery_removal_checks_enabled 1
judge_slack ""

# The first new mode takes the place of the functional one and drops all its constraints,
# so the shift constraints are timed alone. The layout, its parasitics and the corners
# stay loaded. Before routing, the placement estimates are then read ahead of the shift
# constraints, so their port budgets may count from another register than a fresh load's.
set_mode shift
set scenes [lmap scene [sta::scenes] { $scene name }]
set unmatched {}
read_sdc $::env(SHIFT_SDC)
result shift_constraints_match [expr {![llength $unmatched]}] [join $unmatched "; "]
if {$tree} {
    set_propagated_clock [all_clocks]
}

# shift slack, only once the functional mode is gone
set modes [llength [get_modes]]
if {$modes == 1 && [lsort $scenes] eq [lsort $::env(CORNERS)]} {
    judge_slack shift_
} else {
    foreach name {shift_setup_slack shift_hold_slack} {
        result $name 0 "not timed: $modes modes, scenes $scenes"
    }
}

# summary
set passed 0
set failed 0
foreach entry $checks {
    lassign $entry name ok detail
    puts [format "%-20s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {$ok} { incr passed } else { incr failed }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
