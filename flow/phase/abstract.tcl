source [file dirname [info script]]/../common/load.tcl

# the partition's abstract, or another folder for the views of either level
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$::env(RESULTS)/abstract"}]
file mkdir $views
read_db $::env(RESULTS)/$::env(SOURCE).odb

if {$::env(VIEW) eq "lef"} {
    set lef $views/$::env(DESIGN).lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The obstructions fill the die's bounding box. On the L-shaped top that would close
    # the quarter left to the shared-buffer controller and the way to the pins on the
    # inner edges, so they are cut back to the outline, slab by slab between its corners.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set outside {}
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set middle [expr {($y0 + $y1) / 2.0}]
        set crossings {}
        foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $a ax ay
            lassign $b bx by
            if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} { lappend crossings $ax }
        }
        foreach {x0 x1} [concat [$die xMin] [lsort -integer $crossings] [$die xMax]] {
            if {$x1 <= $x0} continue
            # open past the box, where the obstructions overhang it
            set hole [list $x0 $y0 $x1 $y1]
            if {$x0 == [$die xMin]} { lset hole 0 [expr {$x0 - [$die dx]}] }
            if {$y0 == [$die yMin]} { lset hole 1 [expr {$y0 - [$die dy]}] }
            if {$x1 == [$die xMax]} { lset hole 2 [expr {$x1 + [$die dx]}] }
            if {$y1 == [$die yMax]} { lset hole 3 [expr {$y1 + [$die dy]}] }
            lappend outside $hole
        }
    }

    if {[llength $outside]} {
        set source [open $lef]
        set lines [split [read -nonewline $source] \n]
        close $source
        set digits [expr {[string length $dbu] - 1}]
        set obstruction 0
        set kept {}
        foreach line $lines {
            set words [string map {";" ""} $line]
            if {[lindex $words 0] eq "OBS"} { set obstruction 1 }
            if {[lindex $words 0] eq "END"} { set obstruction 0 }
            if {!$obstruction || [lindex $words 0] ne "RECT"} {
                lappend kept $line
                continue
            }
            set pieces [list [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
            foreach hole $outside {
                lassign $hole hx0 hy0 hx1 hy1
                set next {}
                foreach piece $pieces {
                    lassign $piece x0 y0 x1 y1
                    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                        lappend next $piece
                        continue
                    }
                    set mx0 [expr {max($x0, $hx0)}]
                    set mx1 [expr {min($x1, $hx1)}]
                    if {$x0 < $hx0} { lappend next [list $x0 $y0 $hx0 $y1] }
                    if {$hx1 < $x1} { lappend next [list $hx1 $y0 $x1 $y1] }
                    if {$y0 < $hy0} { lappend next [list $mx0 $y0 $mx1 $hy0] }
                    if {$hy1 < $y1} { lappend next [list $mx0 $hy1 $mx1 $y1] }
                }
                set pieces $next
            }
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            foreach piece $pieces {
                lappend kept "${indent}RECT [join [lmap value $piece {format %.${digits}f [expr {$value / double($dbu)}]}]] ;"
            }
        }
        set target [open $lef w]
        puts $target [join $kept \n]
        close $target
    }
    exit
}

# The timing model would count the input driver into every arc, the clock's too, and
# the top then reads hold at the partition pins too optimistic. The views are written
# from the constraints without the driving cells.
set source [open $::env(SDC)]
set target [open $views/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built [expr {$::env(SOURCE) ne "4_place"}]
read_sdc $views/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS)/$::env(SOURCE).spef]} {
    read_spef $::env(RESULTS)/$::env(SOURCE).spef
} else {
    estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name $::env(DESIGN)_$::env(VIEW_NAME) \
    -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$::env(VIEW_NAME).lib
