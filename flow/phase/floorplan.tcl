source [file dirname [info script]]/../common/load.tcl

# settings
set utilization 0.62
set keepout 2.0
set pin_channel 7.5
set top_channel 12.0
set top_passage 18.0
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell area, with every flop counted as the scan flop it becomes
set scan_area [expr {[[$db findMaster $scan_flop] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $plain_flop} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
    }
}
if {[llength $macros] != 12} {
    error "floorplan: expected 12 weight macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Each lane owns three macros (lane and word index in the instance name). Lanes 0 and 1
# stand at the north edge and lanes 2 and 3 at the south edge, six macros to an edge, in
# three pairs whose pin edges face each other across a channel.
set ordered {}
foreach inst $macros {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    lappend ordered [list [lindex $numbers 0] [lindex $numbers end] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

# die: three macro pairs across, the height from the cell area
set pair_width [expr {2 * $macro_width + $pin_channel}]
set die_width [expr {3 * $pair_width + 2 * 2 * $keepout}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set row_blocked [expr {($macro_height + $keepout) * ($die_width - 3 * ($pin_channel - 2 * $keepout))}]

# The top's outline is a 3:2 box. Across it stand four partitions, and on each half the
# left or middle channel, the channel between P1 and P2 and the passage at the notch;
# down it stand two partitions and two channels. The pin channel between facing macros
# is chosen so that the height this gives holds the cells at the planned utilization.
set top_width [expr {4 * $die_width + 2 * (2 * $top_channel + $top_passage)}]
set die_height [expr {$top_width / 3.0 - $top_channel}]
set die_height [expr {floor($die_height / (2 * $row_height)) * 2 * $row_height}]
set free_area [expr {$die_width * $die_height - 2 * $row_blocked}]
puts [format "floorplan: cells %.0f um2, die %.2f x %.2f um, utilization %.1f%% of %.0f um2 free" \
    $cell_area $die_width $die_height [expr {100 * $cell_area / $free_area}] $free_area]
# The size follows from the macros and the top's box, not from the cell area, so the
# utilization moves with the RTL. The pin channel is chosen so that the frozen RTL fills
# 62% of the free area (7.5 um; 8 um gave 60.0%). The flow stops if the utilization falls
# below 62% or rises a point above it, which calls for a new plan.
if {$cell_area / $free_area < $utilization - 1e-4 || $cell_area / $free_area > $utilization + 0.01} {
    error "floorplan: utilization is not within one point at or above [expr {100 * $utilization}]%"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# weight macros
# Macro origins sit on the 48 nm grid of the M4 tracks, so every pin lies on a track.
set track [expr {48.0 / 1000}]
set north_y [expr {floor(($die_height - $macro_height) / $track) * $track}]
set slot 0
foreach entry $ordered {
    lassign $entry lane word inst
    set edge_slot [expr {$slot % 6}]
    set pair [expr {$edge_slot / 2}]
    set x [expr {$pair * ($pair_width + 2 * $keepout)}]
    if {$edge_slot % 2} {
        set x [expr {$x + $macro_width + $pin_channel}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    # west partner is mirrored so that its pins face east; north macros are flipped so
    # that the control pins at the macro top face the lanes
    if {$slot < 6} {
        set y $north_y
        set orient [expr {$edge_slot % 2 ? "MX" : "R180"}]
    } else {
        set y 0.0
        set orient [expr {$edge_slot % 2 ? "R0" : "MY"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr slot
}

# pins: every signal on the east edge, between the macro rows, with the tile and result
# buses and the clock in the middle
set middle [expr {$die_height / 2}]
set low [expr {$macro_height + 2 * $keepout}]
set high [expr {$die_height - $macro_height - 2 * $keepout}]
set_io_pin_constraint -pin_names {tile_* wt_* res_*} \
    -region right:[expr {$middle - 45}]-[expr {$middle + 45}]
set_io_pin_constraint -pin_names {rst_n cfg_* bist_* scan_* test_mode} \
    -region right:$low-$high
place_pin -pin_name clk -layer M4 -location [list $die_width $middle] -pin_size {0.048 0.024} \
    -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:*

# well taps; the halo keeps rows clear of the macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $keepout -halo_width_y $keepout

flow_hook floorplan
report_design_area
save_stage 1_floorplan
