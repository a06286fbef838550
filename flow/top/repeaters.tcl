# Repeaters on nets that run round a partition.
#
# A partition blocks M1 to M6, and M7 runs north to south only, so a net between the pins
# of the left edge channel and hub A runs round u_phase0, at about twice its span. The
# repairs buffer such a net along the straight line over the partition, and the buffers
# are then legalized beside one of its ends, which leaves one driver on 300 um or more
# of wire. Here a net with a pin over the slew or load limit gets repeaters along the
# shortest path round the partitions, one every repeat_spacing microns, and its far loads
# move behind them.

namespace eval repeaters {
    variable step 2.0
    variable sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}
}

# Occupancy grid of the core: 1 where a partition stands (no route, no cell), 2 where a
# macro stands (routes pass over it, no cell), 0 elsewhere.
proc repeaters::grid {} {
    variable step
    variable nx
    variable ny
    variable cells
    variable x0
    variable y0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {[$die xMin] / double($dbu)}]
    set y0 [expr {[$die yMin] / double($dbu)}]
    set nx [expr {int(ceil(([$die xMax] - [$die xMin]) / double($dbu) / $step))}]
    set ny [expr {int(ceil(([$die yMax] - [$die yMin]) / double($dbu) / $step))}]
    set cells [lrepeat [expr {$nx * $ny}] 0]
    # outside the L outline counts as a partition
    set outline [$block getDieAreaPolygon]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set kind [expr {[string match fakeram* [$master getName]] ? 2 : 1}]
        set box [$inst getBBox]
        set i0 [expr {max(0, int(floor(([$box xMin] / double($dbu) - $x0) / $step)))}]
        set i1 [expr {min($nx - 1, int(floor(([$box xMax] / double($dbu) - $x0) / $step)))}]
        set j0 [expr {max(0, int(floor(([$box yMin] / double($dbu) - $y0) / $step)))}]
        set j1 [expr {min($ny - 1, int(floor(([$box yMax] / double($dbu) - $y0) / $step)))}]
        for {set j $j0} {$j <= $j1} {incr j} {
            for {set i $i0} {$i <= $i1} {incr i} {
                set k [expr {$j * $nx + $i}]
                if {[lindex $cells $k] != 1} { lset cells $k $kind }
            }
        }
    }
    # the notch of the L
    set points [$outline getPoints]
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {round(($x0 + ($i + 0.5) * $step) * $dbu)}]
            set y [expr {round(($y0 + ($j + 0.5) * $step) * $dbu)}]
            if {![repeaters::inside $x $y $xs $ys]} { lset cells [expr {$j * $nx + $i}] 1 }
        }
    }
}

# point in a rectilinear polygon, by crossings of a ray to the east
proc repeaters::inside {x y xs ys} {
    set n [llength $xs]
    set in 0
    for {set a 0} {$a < $n} {incr a} {
        set b [expr {($a + 1) % $n}]
        set xa [lindex $xs $a]; set ya [lindex $ys $a]
        set xb [lindex $xs $b]; set yb [lindex $ys $b]
        if {$xa != $xb} continue
        if {$xa <= $x} continue
        if {($ya > $y) != ($yb > $y)} { set in [expr {!$in}] }
    }
    return $in
}

proc repeaters::cell_of {x y} {
    variable step
    variable nx
    variable ny
    variable x0
    variable y0
    set i [expr {min($nx - 1, max(0, int(floor(($x - $x0) / $step))))}]
    set j [expr {min($ny - 1, max(0, int(floor(($y - $y0) / $step))))}]
    return [expr {$j * $nx + $i}]
}

# Breadth-first distances (in grid steps) from one grid cell over all cells that a route
# may cross; returns the list of predecessors.
proc repeaters::search {start} {
    variable nx
    variable ny
    variable cells
    set previous [lrepeat [expr {$nx * $ny}] -1]
    lset previous $start $start
    set front [list $start]
    while {[llength $front]} {
        set next {}
        foreach k $front {
            set i [expr {$k % $nx}]
            set j [expr {$k / $nx}]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set a [expr {$i + $di}]
                set b [expr {$j + $dj}]
                if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny} continue
                set m [expr {$b * $nx + $a}]
                if {[lindex $previous $m] >= 0 || [lindex $cells $m] == 1} continue
                lset previous $m $k
                lappend next $m
            }
        }
        set front $next
    }
    return $previous
}

proc repeaters::path {previous target} {
    set path [list $target]
    if {[lindex $previous $target] < 0} { return {} }
    while {[lindex $previous [lindex $path end]] != [lindex $path end]} {
        lappend path [lindex $previous [lindex $path end]]
    }
    return [lreverse $path]
}

proc repeaters::centre {k} {
    variable step
    variable nx
    variable x0
    variable y0
    return [list [expr {$x0 + ($k % $nx + 0.5) * $step}] [expr {$y0 + ($k / $nx + 0.5) * $step}]]
}

proc repeaters::pin_point {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins over the slew or load limit, from the checker's report.
proc repeaters::violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "repeaters: cannot read the violator line '$line'"
        }
        lappend pins $pin
    }
    return $pins
}

proc repeat_detours {spacing cell} {
    upvar #0 ::repeaters::cells cells ::repeaters::step step
    repeaters::grid
    set block [ord::get_db_block]
    set nets {}
    foreach pin [repeaters::violators] {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {$name ni $nets} { lappend nets $name }
    }
    set added 0
    set resized 0
    set skipped {}
    foreach name $nets {
        set dbnet [$block findNet $name]
        if {[$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]]} {
            lappend skipped "$name (kept)"
            continue
        }
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend skipped "$name ([llength $driver] drivers)"
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set previous [repeaters::search [repeaters::cell_of {*}[repeaters::pin_point $driver]]]
        # route distance of each load, and the path to the farthest
        set far {}
        set farthest -1
        set longest 0
        foreach load $loads {
            set path [repeaters::path $previous [repeaters::cell_of {*}[repeaters::pin_point $load]]]
            set length [expr {[llength $path] * $step}]
            if {$length > $spacing} { lappend far $load }
            if {$length > $longest} { lassign [list $length $path] longest farthest }
        }
        if {![llength $far] || $longest < 1.5 * $spacing} {
            # a short net whose driver is too weak: the driver, a buffer, is sized up
            set driver_cell [get_cells -of_objects $driver]
            set master [get_property $driver_cell ref_name]
            regexp {^([^_]+)(_.*)$} $master -> base flavor
            set i [lsearch -exact $repeaters::sizes $base]
            if {$i >= 0 && $i < [llength $repeaters::sizes] - 1} {
                set dbinst [$block findInst [get_full_name $driver_cell]]
                set kept_inst [$dbinst isDoNotTouch]
                $dbinst setDoNotTouch 0
                set larger [lindex $repeaters::sizes [expr {min($i + 2, [llength $repeaters::sizes] - 1)}]]$flavor
                $dbinst swapMaster [[ord::get_db] findMaster $larger]
                $dbinst setDoNotTouch $kept_inst
                puts [format "repeaters: %s, %.0f um, driver %s sized up from %s" $name $longest [get_full_name $driver_cell] $master]
                incr resized
            } else {
                lappend skipped "$name ([format %.0f $longest] um)"
            }
            continue
        }
        # repeater places along the path, each moved on to the nearest placeable cell
        set places {}
        set count [expr {int(ceil($longest / $spacing)) - 1}]
        set steps [llength $farthest]
        for {set r 1} {$r <= $count} {incr r} {
            set at [expr {int(round($r * $steps / double($count + 1)))}]
            set found -1
            for {set d 0} {$d < $steps} {incr d} {
                foreach s [list [expr {$at + $d}] [expr {$at - $d}]] {
                    if {$s < 0 || $s >= $steps} continue
                    if {[lindex $cells [lindex $farthest $s]] == 0} { set found $s; break }
                }
                if {$found >= 0} break
            }
            if {$found >= 0} { lappend places $found }
        }
        set places [lsort -integer -unique $places]
        if {![llength $places]} {
            lappend skipped "$name (no place)"
            continue
        }
        # The last repeater drives the far loads; each one before it drives the next. A net
        # that the flow keeps (the scan enable and test mode trees) keeps its repeaters too.
        set kept [$dbnet isDoNotTouch]
        $dbnet setDoNotTouch 0
        set kept_insts {}
        foreach iterm [$dbnet getITerms] {
            set dbinst [$iterm getInst]
            if {[$dbinst isDoNotTouch]} {
                lappend kept_insts $dbinst
                $dbinst setDoNotTouch 0
            }
        }
        set targets $far
        set chain {}
        foreach s [lreverse $places] {
            set inst [insert_buffer -buffer_cell $cell -load_pins $targets \
                -location [repeaters::centre [lindex $farthest $s]] -buffer_name repeater -net_name repeater]
            set inst [get_full_name [get_cells $inst]]
            set targets [get_pins $inst/A]
            lappend chain $inst
            incr added
        }
        foreach dbinst $kept_insts { $dbinst setDoNotTouch 1 }
        if {$kept} {
            $dbnet setDoNotTouch 1
            foreach inst $chain {
                set dbinst [$block findInst $inst]
                $dbinst setDoNotTouch 1
                [[$dbinst findITerm Y] getNet] setDoNotTouch 1
            }
        }
        puts [format "repeaters: %s, %.0f um round, %d far loads of %d, %d repeaters" $name $longest \
            [llength $far] [llength $loads] [llength $chain]]
    }
    foreach entry $skipped {
        puts "repeaters: left $entry"
    }
    puts "repeaters: $added repeaters on [expr {[llength $nets] - [llength $skipped] - $resized}] nets, $resized drivers sized up"
    return $added
}
