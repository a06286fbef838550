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
# A gate whose buffers lie far apart drives the long wires between them itself: a copy of
# the gate that clocks the partition configuration registers stood between two leaf
# buffers 134 um apart and took 70.7 ps from its clock to its output, which put three of
# these registers 10 to 15 ps past the top's window and the skew across the hierarchy at
# 125.2 ps. Such a gate gets a copy beside each of its buffers.
set ::gate_spread 40.0
proc load_spread {loads} {
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
        set made [clone_gate $inst $loads [expr {[load_spread $loads] > $::gate_spread ? 1 : $gate_buffers}]]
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
        # A clock gate is not sized; the largest clock buffer goes behind it instead. An
        # inferred gate drove seven registers over a long wire at 65.6 ps of slew at the
        # typical corner, against sign-off's 60 ps.
        if {$i < 0 && [string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            insert_buffer -net [$net getName] -buffer_cell [lindex $sizes end] \
                -buffer_name [string map {$ _ . _} $name]_drive -net_name [string map {$ _ . _} $name]_driven
            puts "clock fixes: $name ([[$inst getMaster] getName]) given a [lindex $sizes end] behind it"
            incr sized
            continue
        }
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

# Skew across the hierarchy counts the latest late arrival of any register or memory
# against the earliest early one, partitions included. A partition's sinks arrive from
# inside_early to inside_late after its clock pin as the flow reads that pin, so they
# span a known range; the top's sinks are kept in a window of the limit less twice the
# margin, centred on that range. Times are at the slow corner with its derates.
proc clock_window {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}
proc flat_window {partition inside_early inside_late limit margin below} {
    set block [ord::get_db_block]
    set least 1e30
    set most -1e30
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set times [clock_window [get_pins [$inst getName]/clk]]
        if {![llength $times]} continue
        lassign $times early late
        set least [expr {min($least, $early + $inside_early)}]
        set most [expr {max($most, $late + $inside_late)}]
    }
    set floor [expr {$least - $below}]
    set ceiling [expr {$floor + $limit - 2.0 * $margin}]
    puts [format "clock fixes: partition sinks %.1f to %.1f ps; top sinks kept within %.1f to %.1f ps" \
        $least $most $floor $ceiling]
    return [list $floor $ceiling]
}

# Early sinks: a clock buffer whose loads all arrive before the floor gets a buffer ahead
# of it; any other early sink gets buffers in front of its clock pin, each taken as step ps
# of early delay. The output banks' memories sit two levels up the tree and arrived up to
# 41 ps before the floor.
# Late sinks: a clock buffer with one load behind another buffer or a gate is taken out,
# and any other driver of a late sink sized up two steps: the memory test's registers sat
# behind a gate, a buffer and a buffer each for one register, 10 to 17 ps after the
# ceiling, and sizing those up gained 10 ps and loaded the buffer above them.
proc insert_clock_buffer {iterm cell name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out [odb::dbNet_create $block "${name}_clk"]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $net setDoNotTouch $kept
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
proc size_up {inst sizes steps} {
    set master [[$inst getMaster] getName]
    # a clock gate becomes the stronger gate that the simulation models hold
    if {[string match ICG* $master]} { set sizes {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L} }
    set i [lsearch -exact $sizes $master]
    if {$i < 0 || $i == [llength $sizes] - 1} { return "" }
    set larger [lindex $sizes [expr {min($i + $steps, [llength $sizes] - 1)}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    return $larger
}
proc clock_loads_of {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
}
proc clock_feeder {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
# The feeder then drives the register itself, so the buffer stays where that wire would be
# long: a copy of a clock gate left 61 um from a register after its leaf buffer came out,
# and sign-off read 87.4 ps of slew at that clock pin at the typical corner, over its 60 ps.
set ::bypass_reach 25.0
proc bypass_single_load {inst} {
    set loads [clock_loads_of $inst]
    if {[llength $loads] != 1} { return 0 }
    set in [[$inst findITerm A] getNet]
    set feeder ""
    foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
    }
    if {$feeder eq "" || ![string match {[BI][UC][FG]*} [[$feeder getMaster] getName]]} { return 0 }
    lassign [$feeder getLocation] fx fy
    lassign [[[lindex $loads 0] getInst] getLocation] sx sy
    set reach [expr {(abs($fx - $sx) + abs($fy - $sy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$reach > $::bypass_reach} {
        puts [format "clock fixes: %s stays, since its feeder %s is %.1f um from its register" \
            [$inst getName] [$feeder getName] $reach]
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    set kept [$in isDoNotTouch]
    $in setDoNotTouch 0
    set load [lindex $loads 0]
    $load disconnect
    $load connect $in
    $in setDoNotTouch $kept
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    return 1
}
proc balance_top_sinks {partition window cell step sizes late} {
    lassign $window floor ceiling
    set block [ord::get_db_block]
    set early_pins {}
    set late_drivers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $partition} continue
        set times [clock_window $pin]
        if {![llength $times]} continue
        lassign $times early latest
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set driver [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : ""}]
        if {$early < $floor} {
            dict lappend early_pins $driver [list $inst [lindex [split $name /] end] $early]
        } elseif {$late && $latest > $ceiling && $driver ne ""} {
            dict set late_drivers $driver [format "%s at %.1f ps late" $name $latest]
        }
    }
    set groups 0
    set pins 0
    set added 0
    dict for {driver entries} $early_pins {
        set inst [expr {$driver eq "" ? "NULL" : [$block findInst $driver]}]
        set whole [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] &&
            [llength [clock_loads_of $inst]] == [llength $entries]}]
        set least [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]]
        if {$whole} {
            set count [expr {int(ceil(($floor - $least) / $step))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_clock_buffer [$inst findITerm A] $cell "clkdelay_[incr ::clock_delay_count]"
            }
            puts [format "clock fixes: %s with %d early sinks from %.1f ps: %d buffers ahead of it" \
                $driver [llength $entries] $least $count]
            incr groups
            incr added $count
            continue
        }
        foreach entry $entries {
            lassign $entry sink pin early
            set count [expr {int(ceil(($floor - $early) / $step))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_clock_buffer [$sink findITerm $pin] $cell "clkdelay_[incr ::clock_delay_count]"
            }
            puts [format "clock fixes: %s/%s at %.1f ps early: %d buffers ahead of it" [$sink getName] $pin $early $count]
            incr pins
            incr added $count
        }
    }
    set bypassed 0
    set sized 0
    dict for {name sink} $late_drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [bypass_single_load $inst]} {
            puts "clock fixes: $name ($master) ahead of $sink taken out"
            incr bypassed
            continue
        }
        # A driver at the largest size passes the fix up the tree to the first buffer that
        # can grow, past clock gates, whose larger size would only load the stage above.
        set larger ""
        for {set level 0} {$level < 4 && $inst ne ""} {incr level} {
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set larger [size_up $inst $sizes 2]
                if {$larger ne ""} break
            }
            set inst [clock_feeder $inst]
        }
        if {$larger eq ""} {
            puts "clock fixes: $name ahead of $sink left as it is"
            continue
        }
        puts "clock fixes: [$inst getName] ahead of $sink sized up from $master to $larger"
        incr sized
    }
    puts "clock fixes: $groups clock buffers and $pins sinks delayed by $added buffers; of the late sinks' drivers $bypassed taken out and $sized sized up"
}
# Useful skew: a register or clock gate whose setup stays under the goal after repair, whose
# clock comes early enough in the window and whose fan-out and hold have room, gets a
# buffer ahead of its clock pin; a gate delays every register behind it. The BIST done
# flags reached the BIST arming register through a chain of wire buffers that repair no
# longer shortened, with the capture clock 60 ps ahead of the launch, and the input
# queue's entry gates take in_valid one clock level ahead of their registers.
proc skew_room {sinks goal ceiling step} {
    foreach name $sinks {
        set times [clock_window [get_pins $name/CLK]]
        if {![llength $times] || [lindex $times 1] + $step > $ceiling} { return 0 }
        set hold [get_property [get_pins $name/D] slack_min]
        set onward [get_property [get_pins $name/QN] slack_max]
        if {$hold eq "INF" || $hold < $step + 10 || ($onward ne "INF" && $onward < $goal + $step)} { return 0 }
    }
    return 1
}
proc delay_critical_captures {goal ceiling delays} {
    set block [ord::get_db_block]
    set delayed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $goal -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        set port [lindex [split [get_full_name $pin] /] end]
        if {[string match SDF* $master] && $port eq "D"} {
            set sinks [list $name]
        } elseif {[string match ICG* $master] && $port eq "ENA"} {
            set sinks {}
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal]} continue
                if {![string match SDF* [[$load getMaster] getName]]} {
                    set sinks {}
                    break
                }
                lappend sinks [$load getName]
            }
            if {![llength $sinks]} continue
            if {[get_property [get_pins $name/ENA] slack_min] < [lindex $delays 1] + 10} continue
        } else {
            continue
        }
        # the larger delay first, and a smaller one where that leaves the window
        foreach {cell step} $delays {
            if {[skew_room $sinks $goal $ceiling $step]} {
                insert_clock_buffer [$inst findITerm CLK] $cell "clkskew_[incr ::clock_delay_count]"
                puts [format "clock fixes: %s/%s at %.1f ps setup gets a %s ahead of its clock (%d registers)" \
                    $name $port [get_property $path slack] $cell [llength $sinks]]
                incr delayed
                break
            }
        }
    }
    puts "clock fixes: $delayed registers and gates under $goal ps of setup delayed"
}
set ::clock_delay_count 0
