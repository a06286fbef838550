# SLVT cells whose paths have more than margin of setup slack go back to their LVT twins,
# those with the most slack first, until at most share of the cells are SLVT. A batch
# that costs worst slack is taken back where its cells now miss.
proc limit_slvt {share margin {batch 2000}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set start [sta::time_sta_ui [sta::worst_slack_cmd max]]

    for {set round 0} {$round < 40} {incr round} {
        set cells 0
        set fast {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend fast $inst }
        }
        set excess [expr {[llength $fast] - int($share * $cells)}]
        if {$excess <= 0} break

        set candidates {}
        foreach inst $fast {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set value [get_property $pin slack_max]
                if {$value ne "" && $value < $slack} { set slack $value }
            }
            if {$slack > $margin} { lappend candidates [list $slack $inst] }
        }
        if {![llength $candidates]} break
        set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {min($excess, $batch) - 1}]]

        set swapped {}
        foreach entry $candidates {
            set inst [lindex $entry 1]
            set name [[$inst getMaster] getName]
            set twin [$db findMaster [string range $name 0 end-2]L]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { lappend swapped [list $inst $name] }
        }

        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst < min($start, 0.0) - 0.5} {
            foreach entry $swapped {
                lassign $entry inst name
                foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                    set value [get_property $pin slack_max]
                    if {$value ne "" && $value < 0} {
                        $inst swapMaster [$db findMaster $name]
                        break
                    }
                }
            }
        }
        puts [format "limit_slvt: round %d, %d cells to LVT, worst slack %.1f" $round [llength $swapped] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
}
