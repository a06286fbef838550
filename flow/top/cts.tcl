source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/threshold.tcl

# settings
set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 6
set slvt_share 0.24
set slvt_margin 20

load_stage $::env(RESULTS)/4_place.odb
set block [ord::get_db_block]

# The tree would put the memories on the partitions' macro tree, far ahead of the
# registers that read them. Their clock pins leave the clock for the build and join
# the nearest register branch after it.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend memories [list $inst [$pin getNet]]
    $pin disconnect
}

# The platform's clock wire value is that of the lower layers; the tree runs on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The partitions' clock pins are sinks whose insertion delay comes from their views, so
# the trunk reaches them that much ahead of the top's registers.
flow_hook cts
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable \
    {*}$::env(CTS_ARGS)

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A memory is clocked from the core clock's free-running tree only: a branch behind a
# clock gate would clock it only while that gate's registers load. For such a branch the
# memory takes the net that feeds the gate instead, which stands near the same registers.
proc free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
proc free_source {net} {
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[free_running $start] ? $start : ""}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set feed [[$inst findITerm CLK] getNet]
            return [expr {$feed ne "NULL" && [free_running $feed] ? $feed : ""}]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set leaves {}
set gated 0
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set source [free_source $net]
    if {$source eq ""} continue
    if {$source ne $net} { incr gated }
    lappend leaves [list $source {*}[$driver getLocation]]
}
# Each net takes one memory at most: three memories on the feed of the input queue's
# entry gate (about 100 fF) put its 256 port registers 60 ps after the port registers'
# mean arrival, against 35 ps (sign-off clocks, port skew).
set taken {}
foreach entry $memories {
    lassign $entry inst original
    lassign [centre [[$inst findITerm clk] getBBox]] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {[dict exists $taken $net]} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best ne ""} { dict set taken [lindex $best 1] 1 }
    [$inst findITerm clk] connect [expr {$best eq "" ? $original : [lindex $best 1]}]
}
puts "cts: [llength $memories] memories on [llength $leaves] register branches, $gated of them the feeds of clock gates"

# port budgets against the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
estimate_parasitics -placement

# A clock gate's clock pin sits one buffer level ahead of its registers, so that an
# enable from an input port, whose budget counts from the registers' mean arrival, has
# that much less time. Where the enable misses the margin, the first buffer level behind
# the gate moves ahead of it: one buffer of the level takes the gate's clock and drives
# the gate, the gate drives all the registers of the level, and the level's other
# buffers go. The registers keep their stage count and about their arrival. A level
# with several buffers and more than gate_fanout loads behind it stays. A gate that
# still misses after the move may move the next level, in up to three rounds.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc move_level_ahead {gate strong_gate gate_fanout} {
    set block [ord::get_db_block]
    set feed [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    if {$feed eq "NULL" || $gated eq "NULL"} { return 0 }
    set buffers {}
    foreach iterm [clock_loads $gated] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        lappend buffers $inst
    }
    if {[llength $buffers] == 0} { return 0 }
    set behind {}
    foreach buffer $buffers {
        set out [[$buffer findITerm Y] getNet]
        if {$out eq "NULL"} { return 0 }
        foreach iterm [clock_loads $out] { lappend behind $iterm }
    }
    if {[llength $buffers] > 1 && [llength $behind] > $gate_fanout} { return 0 }
    # the buffer nearest the gate stays and moves ahead of it
    lassign [$gate getLocation] gx gy
    set kept [lindex [lsort -integer -index 0 [lmap buffer $buffers {
        lassign [$buffer getLocation] bx by
        list [expr {abs($bx - $gx) + abs($by - $gy)}] $buffer
    }]] 0 1]
    set kept_net [[$kept findITerm Y] getNet]
    foreach iterm $behind {
        $iterm disconnect
        $iterm connect $gated
    }
    foreach buffer $buffers {
        if {$buffer eq $kept} continue
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    [$kept findITerm A] disconnect
    [$kept findITerm A] connect $feed
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $kept_net
    $gate swapMaster $strong_gate
    return [llength $buffers]
}
set gate_margin 30
set gate_fanout 12
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set moved 0
set removed 0
# a gate that still misses after its first level moved may move the next one
for {set round 1} {$round <= 3} {incr round} {
    set moved_now 0
    foreach inst $gates {
        set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
        if {$slack eq "INF" || $slack >= $gate_margin} continue
        set level [move_level_ahead $inst $strong_gate $gate_fanout]
        if {$level > 0} {
            incr moved_now
            incr removed [expr {$level - 1}]
        }
    }
    puts "cts: round $round moved a buffer level ahead of $moved_now clock gates"
    incr moved $moved_now
    if {$moved_now == 0} break
    estimate_parasitics -placement
}
puts "cts: $moved buffer levels moved ahead of clock gates, $removed buffers removed"

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
limit_slvt $slvt_share $slvt_margin

report_stage 5_cts
report_clock_skew > $::env(REPORTS)/5_cts.skew.rpt
report_clock_latency > $::env(REPORTS)/5_cts.latency.rpt
save_stage 5_cts
