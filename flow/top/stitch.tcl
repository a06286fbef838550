# top part of the scan chains, by the first placement; sourced by place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop SDFHx1_ASAP7_75t_L
set chains 8
set band [expr {round(10.0 * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]

# Each chain runs from scan_in[k] through P0 to P3 as the RTL connects them, then through
# the top's flops to scan_out[k], so that only the scan_out ports are rewired and every
# partition pin keeps its RTL driver. The top segment starts on the flop nearest P3's
# scan_out pin and ends on the core flop nearest the port.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The nearest flop is taken among those whose straight line to the point crosses no
# partition, so that the hop follows the channels.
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

# segment ends
set port_flops {}
foreach cell [all_registers -clock csr_clk -cells] {
    dict set port_flops [sta::sta_to_db_inst $cell] 1
}
set taken $port_flops
set phases [lmap index {0 1 2 3} { $block findInst u_phase$index }]
set exit_phase [lindex $phases end]
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [nearest_flop [centre [[$exit_phase findITerm "scan_out\[$chain\]"] getBBox]]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend tails [nearest_flop [centre [[lindex [$port getBPins] 0] getBBox]]]
}
set ends [concat $heads $tails]

# The last flop of a chain drives its scan_out port in both modes, and the functional
# mode gives that port an output budget. Left free, a tail that is also a register-port
# address flop moved 170 um towards the register file after this placement, and its
# wire to scan_out[7] missed setup by 8.7 ps; so each tail is held in a small region
# beside its port, clear of the macros and partitions.
set tail_side [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]
set held_tails 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
    set x_min [expr {max([$core xMin], min($port_x - $tail_side / 2, [$core xMax] - $tail_side))}]
    set y_min [expr {max([$core yMin], min($port_y - $tail_side / 2, [$core yMax] - $tail_side))}]
    set x_max [expr {$x_min + $tail_side}]
    set y_max [expr {$y_min + $tail_side}]
    set clear 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
            set clear 0
        }
    }
    if {!$clear} {
        puts "stitch: no room beside scan_out\[$chain\] for its tail"
        continue
    }
    set name "tail_region_$chain"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    [odb::dbGroup_create $region $name] addInst [lindex $tails $chain]
    incr held_tails
}
puts "stitch: $held_tails chain tails held beside their ports"

# register-port flops and core flops, each in a serpentine over bands of the die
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

# Top segments of equal length. In chain 7 the core flops hand over to the register-port
# flops directly, since csr_clk arrives about 170 ps ahead of the core clock, and these
# hand back through the lockup latch on csr_clk. The chain ends on a core flop, because a
# register-port flop at the tail would change scan_out[7] ahead of its hold window.
set lockup [$block findInst scan_lockup]
set total [expr {[llength $port_order] + [llength $core_order] + 1 + 2 * $chains}]
set first 0
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains - 2}]
    if {$chain == $chains - 1} {
        set length [expr {$length - [llength $port_order] - 1}]
    }
    set segment [concat [list [lindex $heads $chain]] [lrange $core_order $first [expr {$first + $length - 1}]]]
    if {$chain == $chains - 1} {
        # the register-port flops run towards the tail
        set tail [centre [[lindex $tails $chain] getBBox]]
        lassign [[lindex $port_order 0] getLocation] first_x first_y
        lassign [[lindex $port_order end] getLocation] last_x last_y
        if {abs($first_x - [lindex $tail 0]) + abs($first_y - [lindex $tail 1]) <
                abs($last_x - [lindex $tail 0]) + abs($last_y - [lindex $tail 1])} {
            set port_order [lreverse $port_order]
        }
        set segment [concat $segment $port_order [list $lockup]]
    }
    lappend segment [lindex $tails $chain]
    incr first $length
    lappend segments $segment
}
if {$first != [llength $core_order]} {
    error "scan: $first of [llength $core_order] core flops in the top segments"
}

# rewire the scan_out ports
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set names [lmap phase $phases { $phase getName }]

    # The net from P3 keeps no port's name, or a netlist written from the layout would
    # join it to the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne [[$exit_phase findITerm "scan_out\[$chain\]"] getNet]} {
        error "scan: scan_out\[$chain\] is not driven by [$exit_phase getName]"
    }
    $port disconnect
    $net rename "scan_tail_$chain"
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
    $port connect $net
    lappend listing $names
}
scan::write_chains $listing $::env(REPORTS)/scan_chains.txt
puts "scan: [llength $port_order] register-port and [llength $core_order] core flops in $chains top segments"
