# Clock fixes on the routed top, ahead of the ECO's repairs.

# A clock gate that drives more than gate_buffers buffers, spread over the registers it
# clocks, is the slowest stage of its branch: the input queue's entry gate drove ten
# leaf buffers over 93 um and put its registers 71 ps after the port registers' mean
# (sign-off clocks, port skew). Such a gate is cloned, each copy beside a group of at
# most gate_buffers of those buffers, with the same enable, test enable and clock; the
# registers keep their stage count.
proc clone_gate {gate loads gate_buffers} {
    set buffers {}
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        lappend buffers $iterm
    }
    if {[llength $buffers] <= $gate_buffers} { return 0 }
    set block [ord::get_db_block]
    # groups along the longer side of the loads' box
    set xs [lmap iterm $buffers { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $buffers { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -index 0 [lmap iterm $buffers {
        list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set groups [expr {int(ceil([llength $buffers] / double($gate_buffers)))}]
    set size [expr {int(ceil([llength $buffers] / double($groups)))}]
    set master [$gate getMaster]
    set clones 0
    for {set g 1} {$g < $groups} {incr g} {
        set group [lmap entry [lrange $order [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] { lindex $entry 1 }]
        if {![llength $group]} continue
        set name "[$gate getName]_clone$g"
        set clone [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        # the test enable's tree is kept as built, and takes the copy as one more load
        foreach pin {ENA SE CLK} {
            set source [[$gate findITerm $pin] getNet]
            set kept [$source isDoNotTouch]
            $source setDoNotTouch 0
            [$clone findITerm $pin] connect $source
            $source setDoNotTouch $kept
        }
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] lx ly
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    # the gate itself moves beside the first group
    set group [lmap entry [lrange $order 0 [expr {$size - 1}]] { lindex $entry 1 }]
    set x 0
    set y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    return $clones
}
proc clone_heavy_gates {gate_buffers} {
    set block [ord::get_db_block]
    set gates 0
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set made [clone_gate $inst $loads $gate_buffers]
        if {$made > 0} {
            incr gates
            incr clones $made
        }
    }
    puts "clock fixes: $gates clock gates cloned into $clones more copies"
}

# A clock buffer whose register or memory clock pins see more than the given slew at the
# slow corner is sized up one step: 118 ps there was 77.6 ps at the typical corner, over
# sign-off's 60 ps.
proc size_up_clock_drivers {limit sizes} {
    set block [ord::get_db_block]
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver]} { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set i [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$i < 0 || $i == [llength $sizes] - 1} {
            puts "clock fixes: $name ([[$inst getMaster] getName]) left as it is"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $i+1]]
        incr sized
    }
    puts "clock fixes: $sized of [dict size $drivers] clock drivers over $limit ps sized up"
}

# The clock tree stage moves a buffer ahead of a clock gate whose enable misses 30 ps
# with estimated wires. Where the routed gate's enable has room for that buffer's delay
# and more, and its registers arrive late against the mean of the top's registers, the
# buffer is taken out again: the input queue's entry gate had 95 ps on its enable and
# its registers 43 ps after the mean. Times are at the slow corner.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        return $late
    }
    return ""
}
proc bypass_late_gates {margin late_limit} {
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set late [clock_arrival $pin]
        if {$late eq ""} continue
        set total [expr {$total + $late}]
        incr count
    }
    set mean [expr {$total / $count}]
    set bypassed 0
    foreach buffer [$block getInsts] {
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set out [[$buffer findITerm Y] getNet]
        set in [[$buffer findITerm A] getNet]
        if {$out eq "NULL" || $in eq "NULL"} continue
        set gates {}
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set gates {}
                break
            }
            lappend gates $inst
        }
        if {![llength $gates]} continue
        # a buffer behind another gate stays
        set feeder ""
        foreach iterm [$in getITerms] {
            if {[$iterm isOutputSignal]} { set feeder [[$iterm getInst] getMaster] }
        }
        if {$feeder eq "" || ![string match BUF* [$feeder getName]]} continue
        # the enable's least slack, and the latest register behind the gates
        set slack 1e30
        set latest -1e30
        foreach gate $gates {
            set value [get_property [get_pins [$gate getName]/ENA] slack_max]
            if {$value ne "INF"} { set slack [expr {min($slack, $value)}] }
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} continue
                set pins [list [$inst getName]/[[$iterm getMTerm] getName]]
                if {[string match BUF* $master]} {
                    set pins {}
                    foreach leaf [[[$inst findITerm Y] getNet] getITerms] {
                        if {![$leaf isOutputSignal] && ![string match ICG* [[[$leaf getInst] getMaster] getName]]} {
                            lappend pins [[$leaf getInst] getName]/[[$leaf getMTerm] getName]
                        }
                    }
                }
                foreach pin $pins {
                    set late [clock_arrival [get_pins $pin]]
                    if {$late ne ""} { set latest [expr {max($latest, $late)}] }
                }
            }
        }
        set delay [expr {[clock_arrival [get_pins [[lindex $gates 0] getName]/CLK]] -
            [clock_arrival [get_pins [$buffer getName]/A]]}]
        if {$latest - $mean <= $late_limit} continue
        if {$slack < $margin + $delay} {
            puts [format "clock fixes: %s kept ahead of %d gates (enable slack %.1f ps, buffer %.1f ps, registers %.1f ps after the mean)" \
                [$buffer getName] [llength $gates] $slack $delay [expr {$latest - $mean}]]
            continue
        }
        foreach gate $gates {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $in
        }
        puts [format "clock fixes: %s taken out ahead of %d gates (enable slack %.1f ps, buffer %.1f ps, registers %.1f ps after the mean)" \
            [$buffer getName] [llength $gates] $slack $delay [expr {$latest - $mean}]]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr bypassed
    }
    puts [format "clock fixes: %d buffers taken out ahead of clock gates; mean register arrival %.1f ps" $bypassed $mean]
}

# Registers that still arrive later than the mean of the top's registers by more than
# the limit at the slow corner, behind a small clock gate at most one buffer above them,
# get the stronger gate: the input queue's entry 1 stood 0.5 ps over the port skew limit
# behind such a gate, with its own gate's enable too tight for the buffer ahead of it to
# go. Sizing up the buffers instead loaded the gates more and made them later.
proc strengthen_late_gates {limit} {
    set block [ord::get_db_block]
    set rows {}
    set total 0.0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set late [clock_arrival $pin]
        if {$late eq ""} continue
        lappend rows [list $pin $late]
        set total [expr {$total + $late}]
    }
    set mean [expr {$total / [llength $rows]}]
    set drivers {}
    foreach row $rows {
        lassign $row pin late
        if {$late - $mean <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver]} { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    # A small clock gate on the way, at the registers or one buffer above them, becomes
    # the stronger gate; a buffer sized up would only load that gate more.
    set strong [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    set sized 0
    set gates 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set gate ""
        if {$master eq "ICGx1_ASAP7_75t_L"} {
            set gate $inst
        } elseif {[string match BUF* $master]} {
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
                    set gate [$iterm getInst]
                }
            }
        }
        if {$gate ne ""} {
            if {[[$gate getMaster] getName] ne [$strong getName]} {
                $gate swapMaster $strong
                incr gates
            }
            continue
        }
    }
    puts [format "clock fixes: registers over %.0f ps after the mean (%.1f ps): %d clock gates made stronger" \
        $limit $mean $gates]
}
