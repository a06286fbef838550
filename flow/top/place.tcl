source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../../scripts/scan_chains.tcl

# settings
set density 0.60
set keepout 2.0
set band 24.0
set mouth_length 48.0
set reach 3
set passage 18.0
set entry_size 60.0
set flag_strip 8.0
set cone_depth 12

load_stage $::env(RESULTS)/3_pdn.odb

# The partitions' views give their clock insertion as clock tree paths, so an ideal clock
# at a partition pin already arrives that much ahead of the top's registers. No latency is
# set on the pins, which would count the insertion twice.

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
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
        set notch_x $x
        set notch_y $y
    }
}

# The scatter's first stage takes the results of P0 and P1 at the passage, not at their
# pins, so that the way from either partition to the banks is split between its two
# cycles.
proc faces_hub_b {inst} {
    global notch_x passage keepout dbu
    expr {[$inst getOrient] eq "MY" || [[$inst getBBox] xMax] >= $notch_x - round(($passage + $keepout) * $dbu)}
}
set phases [lsort [lmap cell [get_cells u_phase*] { sta::sta_to_db_inst $cell }]]
set owners [dict create]
set scatter_entry {}
foreach inst $phases {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
        foreach register [neighbours [$iterm getNet] $reach $direction] {
            if {$direction eq "out" && [string match u_pixel_scatter.* [$register getName]] && ![faces_hub_b $inst]} {
                lappend scatter_entry $register
            } else {
                dict set owners $register $inst 1
            }
        }
    }
}
set scatter_entry [lsort -unique $scatter_entry]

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

    # A partition whose pins face a channel gets its band beyond the channel's mouth,
    # because the channel is full with the partition's own wires. The band runs east along
    # the mouth, twice as long, so that its registers and their wires spread out of the
    # mouth instead of packing it: in the first routed tops, a band one band wide at the
    # mouth held about 400 registers and 1,000 repair buffers, and the router's shorts.
    foreach other $phases {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $x_max + round($keepout * $dbu)
                && [$other_box yMax] > $low && [$other_box yMin] < $high} {
            set y_min [expr {[$box yMax] + round($keepout * $dbu)}]
            set y_max [expr {$y_min + $margin}]
            set x_min [expr {[$other_box xMin] + round($keepout * $dbu)}]
            set x_max [expr {$x_min + round($mouth_length * $dbu)}]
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

# The entry stands in the channel above P2, west of the passage: a route from P1 climbs
# its own channel and turns east there, and buffers on a wire that ends east of P2 would
# be placed as if it crossed P2.
set phase2 [[$block findInst u_phase2] getBBox]
set y_min [expr {[$phase2 yMax] + round($keepout * $dbu)}]
set region [odb::dbRegion_create $block scatter_entry]
odb::dbBox_create $region [expr {[$phase2 xMax] - round($entry_size * $dbu)}] $y_min \
    [$phase2 xMax] [expr {$y_min + round($band * $dbu)}]
set group [odb::dbGroup_create $region scatter_entry]
foreach register $scatter_entry {
    $group addInst $register
}
puts "place: [llength $scatter_entry] scatter registers at the passage"

# Each fail flag of the BIST engine compares the read data of one memory. The flag stands
# in the pin channel at that memory's pins, and its compare tree with it, so that a flag
# and not 64 read wires runs back to the engine.
proc fanin_macros {net depth} {
    set found {}
    if {$depth == 0 || $net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        } elseif {![is_register $inst]} {
            foreach next [$inst getITerms] {
                if {[$next isInputSignal]} {
                    lappend found {*}[fanin_macros [$next getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}
set flags 0
foreach inst [$block getInsts] {
    if {![string match u_mem_bist.fail* [$inst getName]] || ![is_register $inst]} continue
    set macros [fanin_macros [[$inst findITerm D] getNet] $cone_depth]
    if {[llength $macros] != 1} continue
    set box [[lindex $macros 0] getBBox]
    if {[[lindex $macros 0] getOrient] eq "MY"} {
        set x_min [expr {[$box xMax] + round($keepout * $dbu)}]
    } else {
        set x_min [expr {[$box xMin] - round(($keepout + $flag_strip) * $dbu)}]
    }
    set name "bist_[$inst getName]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min [$box yMin] [expr {$x_min + round($flag_strip * $dbu)}] [$box yMax]
    [odb::dbGroup_create $region $name] addInst $inst
    incr flags
}
puts "place: $flags BIST fail flags at their memories"

# first placement, which orders the chains
global_placement -density $density
source [file dirname [info script]]/stitch.tcl

# A buffer behind every input pin keeps the pin's load to one cell, also where a
# synchronous reset puts a gate between the pin and its capture flop.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
# Inputs under case analysis get no port buffer from that command: test_mode, which
# reaches the four partitions, had none and no tree, and 1.88 ns of slew at SS.
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
    if {[llength $loads] != 1 || ![string match BUF* [[lindex $loads 0] getName]]} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port
    }
}
# The nets from the input pins to their buffers are left alone by the repairs, which
# otherwise took out out_ready's buffer and hung a gate on the pin.
set kept 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk csr_clk}} continue
    [$port getNet] setDoNotTouch 1
    incr kept
}
puts "place: $kept input pin nets kept as buffered"

# placement with the chains and timing
flow_hook place
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement

# Case analysis on scan_en and test_mode keeps repair off their nets, so it is lifted for
# this repair to give both a buffer tree.
# The estimate gives a constant net no wire, so it is made again without the case analysis.
# The trees are then kept, since the later repairs see constant nets again and would
# take their buffers out.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
proc keep_tree {net} {
    set kept 0
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept [expr {1 + [keep_tree [[$inst findITerm Y] getNet]]}]
        }
    }
    return $kept
}
foreach port {scan_en test_mode} {
    puts "place: $port tree of [keep_tree [[$block findBTerm $port] getNet]] buffers kept"
}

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
