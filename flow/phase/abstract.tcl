source [file dirname [info script]]/../common/load.tcl

# the partition's abstract, or another folder for the views of either level
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$::env(RESULTS)/abstract"}]
file mkdir $views
read_db $::env(RESULTS)/$::env(SOURCE).odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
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
