# top part of the scan chains, by the first placement; sourced by place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop SDFHx1_ASAP7_75t_L
set chains 8
set band [expr {round(10.0 * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]

# Every hop of a chain is timed in the functional mode as well, so each chain starts on
# the top flop nearest its scan_in pin, hands over to P0 from the top flop nearest P0's
# pin, passes the top flop nearest the next partition's scan_in pin between partitions,
# and ends on the top flop nearest its scan_out pin after P3. The hop from P1 to P2 would
# otherwise run around P2 into a pin that has little time left.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The nearest flop is taken among those whose straight line to the point crosses no
# partition: one across P2 from P1's pins was placed east of P2, and the router then
# crossed P2 with the hop.
proc nearest_flop {point} {
    global block scan_flop taken
    lassign $point x y
    set best {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_flop || [dict exists $taken $inst]} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && ![crosses_phase [list $flop_x $flop_y] $point]} {
            set best [list $distance $inst]
        }
    }
    dict set taken [lindex $best 1] 1
    return [lindex $best 1]
}
# A hop whose straight line crosses a partition, from P1 around P2, also passes a top
# flop at the passage, so that each part of it is short and its buffers follow the channels.
proc crosses_phase {from to} {
    global phases margin
    foreach phase $phases {
        set box [$phase getBBox]
        for {set step 1} {$step < 20} {incr step} {
            set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $step / 20}]
            set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $step / 20}]
            if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin && $y > [$box yMin] + $margin
                    && $y < [$box yMax] - $margin} {
                return 1
            }
        }
    }
    return 0
}
set phase2 [[$block findInst u_phase2] getBBox]
set passage_point [list [expr {([$phase2 xMax] + $notch_x) / 2}] [expr {([$phase2 yMax] + $notch_y) / 2}]]

set taken {}
foreach cell [all_registers -clock csr_clk -cells] {
    dict set taken [sta::sta_to_db_inst $cell] 1
}
set phases [lmap index {0 1 2 3} { $block findInst u_phase$index }]
set entry_phase [lindex $phases 0]
set heads {}
set lasts {}
set tails {}
set links {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lappend heads [expr {$chain == $chains - 1 ? "" : [nearest_flop [centre [[lindex [$port getBPins] 0] getBBox]]]}]
    lappend lasts [nearest_flop [centre [[$entry_phase findITerm "scan_in\[$chain\]"] getBBox]]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend tails [nearest_flop [centre [[lindex [$port getBPins] 0] getBBox]]]
    foreach from [lrange $phases 0 end-1] to [lrange $phases 1 end] {
        set hop {}
        if {[crosses_phase [centre [[$from findITerm "scan_out\[$chain\]"] getBBox]] \
                [centre [[$to findITerm "scan_in\[$chain\]"] getBBox]]]} {
            lappend hop [nearest_flop $passage_point]
        }
        lappend hop [nearest_flop [centre [[$to findITerm "scan_in\[$chain\]"] getBBox]]]
        lappend links $hop
    }
}
set ends [concat $heads $lasts $tails {*}$links]

# register-port flops and core flops, each in a serpentine over bands of the die
set port_flops {}
foreach cell [all_registers -clock csr_clk -cells] {
    dict set port_flops [sta::sta_to_db_inst $cell] 1
}
set port_order {}
set core_order {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || $inst in $ends} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set entry [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    if {[dict exists $port_flops $inst]} {
        lappend port_order $entry
    } else {
        lappend core_order $entry
    }
}
set port_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $port_order]]] { lindex $entry 3 }]
set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $core_order]]] { lindex $entry 3 }]

# Chains of equal length: chain 7 takes the register-port flops and the lockup latch ahead
# of its share of the core flops.
set hops [expr {[llength $phases] - 1}]
set extra [expr {3 + [llength [concat {*}[lrange $links 0 [expr {$hops - 1}]]]]}]
set total [expr {[llength $port_order] + [llength $core_order] + $extra * $chains - 1}]
set lockup [$block findInst scan_lockup]
set first 0
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains - $extra}]
    if {$chain == $chains - 1} {
        # the register-port flops run away from the scan_in pin
        set pin [centre [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]]
        lassign [[lindex $port_order 0] getLocation] first_x first_y
        lassign [[lindex $port_order end] getLocation] last_x last_y
        if {abs($last_x - [lindex $pin 0]) + abs($last_y - [lindex $pin 1]) <
                abs($first_x - [lindex $pin 0]) + abs($first_y - [lindex $pin 1])} {
            set port_order [lreverse $port_order]
        }
        set segment [concat $port_order [list $lockup] [lrange $core_order $first end] [list [lindex $lasts $chain]]]
    } else {
        set segment [concat [list [lindex $heads $chain]] [lrange $core_order $first [expr {$first + $length - 1}]] \
            [list [lindex $lasts $chain]]]
    }
    incr first $length
    lappend segments $segment
}

set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    [$entry_phase findITerm "scan_in\[$chain\]"] disconnect
    set names {}
    foreach inst [lindex $segments $chain] {
        if {$inst eq $lockup} {
            [$inst findITerm D] connect $net
            set net [scan::output_net $inst Q]
        } else {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set net [scan::output_net $inst QN]
        }
        lappend names [$inst getName]
    }
    [$entry_phase findITerm "scan_in\[$chain\]"] connect $net
    lappend names [$entry_phase getName]

    foreach from [lrange $phases 0 end-1] to [lrange $phases 1 end] hop [lrange $links [expr {$chain * $hops}] [expr {($chain + 1) * $hops - 1}]] {
        set net [[$from findITerm "scan_out\[$chain\]"] getNet]
        [$to findITerm "scan_in\[$chain\]"] disconnect
        foreach link $hop {
            set si [$link findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set net [scan::output_net $link QN]
            lappend names [$link getName]
        }
        [$to findITerm "scan_in\[$chain\]"] connect $net
        lappend names [$to getName]
    }

    # The net from P3 keeps no port's name, or a netlist written from the layout would
    # join it to the port.
    set tail [lindex $tails $chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    $net rename "scan_tail_$chain"
    set si [$tail findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    $port connect [scan::output_net $tail QN]
    lappend names [$tail getName]
    lappend listing $names
}
scan::write_chains $listing $::env(REPORTS)/scan_chains.txt
puts "scan: [llength $port_order] register-port and [llength $core_order] core flops in $chains top segments"
