source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl

# settings
set hold_margin 6

load_stage $::env(RESULTS)/5_cts.odb 1
set_propagated_clock [all_clocks]

# Signals route up to M7, which runs north to south only. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $::env(REPORTS)/6_groute.congestion.rpt -allow_congestion -verbose

# Use of the passage between P2's north-east corner and the notch corner, and of its
# approaches, by layer; a gcell counts when its centre lies in the box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phase2 [[$block findInst u_phase2] getBBox]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
        set notch_x $x
        set notch_y $y
    }
}
set approach [expr {round(20.0 * $dbu)}]
set areas [dict create \
    passage [list [$phase2 xMax] [$phase2 yMax] $notch_x $notch_y] \
    approach_hub_a [list [$phase2 xMax] $notch_y $notch_x [expr {$notch_y + $approach}]] \
    approach_hub_b [list $notch_x [expr {[$phase2 yMax] - $approach}] [expr {$notch_x + $approach}] $notch_y] \
    approach_p2 [list [$phase2 xMax] [expr {[$phase2 yMax] - $approach}] $notch_x [$phase2 yMax]]]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $::env(REPORTS)/6_groute.passage.rpt w]
puts $out [format "%-16s %-6s %9s %9s %6s %9s" area layer capacity usage use% overflow]
dict for {name box} $areas {
    lassign $box x_min y_min x_max y_max
    puts $out [format "%-16s %.2f %.2f %.2f %.2f um" $name [expr {$x_min / double($dbu)}] \
        [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]
    set columns {}
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set centre [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        if {$centre >= $x_min && $centre <= $x_max} { lappend columns $i }
    }
    set rows {}
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set centre [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        if {$centre >= $y_min && $centre <= $y_max} { lappend rows $j }
    }
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set capacity 0
        set usage 0
        set overflow 0
        foreach i $columns {
            foreach j $rows {
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_usage > $cell_capacity} { incr overflow }
            }
        }
        puts $out [format "%-16s %-6s %9.0f %9.0f %6.1f %9d" "" $layer_name $capacity $usage \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] $overflow]
    }
}
close $out
puts [read [open $::env(REPORTS)/6_groute.passage.rpt]]

# Map of the notch corner, 60 um around it: the use of each gcell over M2 to M7, and the
# blocks, for the picture.
set margin [expr {round(60.0 * $dbu)}]
set out [open $::env(REPORTS)/6_groute.corner.csv w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $notch_x - $margin || [$box xMin] > $notch_x + $margin ||
        [$box yMax] < $notch_y - $margin || [$box yMin] > $notch_y + $margin} continue
    puts $out [format "block,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $out [format "corner,%.3f,%.3f" [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
set layers [lmap name {M2 M3 M4 M5 M6 M7} { [ord::get_db_tech] findLayer $name }]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    if {$x0 < $notch_x - $margin || $x0 > $notch_x + $margin} continue
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        if {$y0 < $notch_y - $margin || $y0 > $notch_y + $margin} continue
        set capacity 0
        set usage 0
        foreach layer $layers {
            set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
            set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        set fullest [expr {$capacity > 0 ? double($usage) / $capacity : ($usage > 0 ? 2.0 : 0.0)}]
        puts $out [format "gcell,%.3f,%.3f,%.3f,%.3f,%.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {[lindex $grid_x $i+1] / double($dbu)}] [expr {[lindex $grid_y $j+1] / double($dbu)}] $fullest]
    }
}
close $out

estimate_parasitics -global_routing
flow_hook groute

report_stage 6_groute_before_repair

global_route -start_incremental
# Nets that run round a partition get repeaters along their route.
source [file dirname [info script]]/repeaters.tcl
# The scan enable and test mode trees are held constant by case analysis, which hides
# their slew; it is lifted here as at placement (sign-off found 0.366 ns at a clock
# gate's test enable, on a scan enable branch 189 um long from a BUFx2).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repeat_detours 100 BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# Setup repair here sized thousands of cells down and left the worst slack three times
# worse than it found it, so this stage repairs hold alone.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing

report_stage 6_groute
report_clock_skew > $::env(REPORTS)/6_groute.skew.rpt
save_stage 6_groute
