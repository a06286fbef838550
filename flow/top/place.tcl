source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../../scripts/scan_chains.tcl

# settings
set phase_insertion 340
set density 0.60
set keepout 2.0
set band 24.0
set reach 3

load_stage $::env(RESULTS)/3_pdn.odb

# The partitions' timing views count the clock insertion inside them, and the tree will
# balance the top's registers against the partitions' registers. Until the top has its
# tree, the partitions' clock pins are taken that much earlier than the top's registers.
set_clock_latency -$phase_insertion [get_pins u_phase*/clk]

# The registers that drive or take a partition's pins stand in a band in front of its pin
# edge. The placer takes a wire as straight, but a route between the two sides of a
# partition must go around it, through the channels and the passage.
proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc neighbours {net depth direction} {
    set found {}
    if {$depth == 0 || $net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach next [$inst getITerms] {
            if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} {
                lappend found {*}[neighbours [$next getNet] [expr {$depth - 1}] $direction]
            }
        }
    }
    return $found
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phases [lsort [lmap cell [get_cells u_phase*] { sta::sta_to_db_inst $cell }]]
set owners [dict create]
foreach inst $phases {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
        foreach register [neighbours [$iterm getNet] $reach $direction] {
            dict set owners $register $inst 1
        }
    }
}

# A register that serves several partitions stays free.
foreach inst $phases {
    set box [$inst getBBox]
    set low [$box yMax]
    set high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set low [expr {min($low, [[$iterm getBBox] yMin])}]
            set high [expr {max($high, [[$iterm getBBox] yMax])}]
        }
    }
    if {[$inst getOrient] eq "MY"} {
        set x_min [expr {[$box xMin] - round(($keepout + $band) * $dbu)}]
        set x_max [expr {[$box xMin] - round($keepout * $dbu)}]
    } else {
        set x_min [expr {[$box xMax] + round($keepout * $dbu)}]
        set x_max [expr {[$box xMax] + round(($keepout + $band) * $dbu)}]
    }
    set margin [expr {round($band * $dbu)}]
    set y_min [expr {max($low - $margin, 0)}]
    set y_max [expr {$high + $margin}]

    # A partition whose pins face a channel gets its band at the channel's mouth, because
    # the channel is full with the partition's own wires.
    foreach other $phases {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $x_max + round($keepout * $dbu)
                && [$other_box yMax] > $low && [$other_box yMin] < $high} {
            set y_min [expr {[$box yMax] + round($keepout * $dbu)}]
            set y_max [expr {$y_min + $margin}]
        }
    }
    set name "interface_[$inst getName]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    set count 0
    dict for {register users} $owners {
        if {[dict size $users] == 1 && [dict exists $users $inst]} {
            $group addInst $register
            incr count
        }
    }
    puts "place: $count registers in front of [$inst getName]"
}

# first placement, which orders the chains
global_placement -density $density
source [file dirname [info script]]/stitch.tcl

# placement with the chains and timing
flow_hook place
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement

# Case analysis on scan_en keeps repair off its net, so it is lifted for this repair to
# give the enable a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_def $::env(RESULTS)/4_place.def
