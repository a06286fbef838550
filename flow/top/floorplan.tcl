source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/straps.tcl

# settings
set channel 12.0
set passage {18.0 12.0}
set keepout 2.0
set pin_channel 20.0
set lane_approach 20.0
set channel_reach 60.0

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
set row_height [expr {[$site getHeight] / double($dbu)}]

# Block corners go on a grid common to the sites and the M3 to M5 tracks in x, and on
# the M4 tracks in y, so that the partition pins land on the top's tracks.
set grid_x 0.432
set grid_y 0.048
proc snap {value grid {how round}} {
    set steps [expr {$value / $grid}]
    set steps [expr {$how eq "floor" ? floor($steps + 1e-6) : $how eq "ceil" ? ceil($steps - 1e-6) : round($steps)}]
    expr {$steps * $grid}
}

# partitions and macros, by master
set phases {}
set line_buffer {}
set output_banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] eq "deconv_phase"} {
        lappend phases [list [regexp -inline {\d+$} $name] $inst]
    } elseif {[string match u_input_path.* $name]} {
        lappend line_buffer $inst
    } elseif {[string match u_output_banks.* $name]} {
        lappend output_banks $inst
    }
}
if {[llength $phases] != 4 || [llength $line_buffer] != 12 || [llength $output_banks] != 16} {
    error "floorplan: found [llength $phases] partitions, [llength $line_buffer] line-buffer\
        macros and [llength $output_banks] output banks"
}
set phases [lsort -integer -index 0 $phases]
set phase_master [[lindex $phases 0 1] getMaster]
set phase_width [expr {[$phase_master getWidth] / double($dbu)}]
set phase_height [expr {[$phase_master getHeight] / double($dbu)}]
set macro_master [[lindex $line_buffer 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# The notch corner follows from two partitions and two channels across and the passage
# beside P2. The L is twice as wide, and two partitions and two channels high.
set notch_x [snap [expr {2 * $channel + 2 * $phase_width + [lindex $passage 0]}] $grid_x ceil]
# The inner horizontal edge runs through the middle of a row: a row edge on it would get
# a rail cut in half by the outline, cut off from the mesh.
set notch_y [expr {[snap [expr {$phase_height + [lindex $passage 1] - $row_height / 2}] $row_height ceil] + $row_height / 2}]
set die_width [expr {2 * $notch_x}]
set upper_y [snap [expr {$phase_height + $channel}] $grid_y floor]
set die_height [snap [expr {$upper_y + $phase_height + $channel}] $row_height floor]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f), notch corner at %.2f %.2f" \
    $phase_width $phase_height $die_width $die_height [expr {$die_width / $die_height}] $notch_x $notch_y]

initialize_floorplan -die_area $outline -core_area $outline -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions: P0 above P1 at the left edge, P2 beside P1, P3 mirrored at the right edge,
# raised so that the strip between P3 and the inner edge stays a channel
set phase_x [snap $channel $grid_x floor]
set inner_x [snap [expr {$phase_x + $phase_width + $channel}] $grid_x floor]
set outer_x [snap [expr {$die_width - $phase_width}] $grid_x floor]
set outer_y [snap [expr {$notch_y - $channel - $phase_height}] $grid_y ceil]
set places [list \
    [list $phase_x $upper_y R0] \
    [list $phase_x 0 R0] \
    [list $inner_x 0 R0] \
    [list $outer_x $outer_y MY]]
foreach entry $phases place $places {
    lassign $place x y orient
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Macros stand in columns of facing pairs: the west column of a pair is mirrored so that
# its pins face east across a pin channel to the pins of its partner. Two pairs stand
# back to back, and the sorted instance names fill each column from the top. With a
# partner distance, macro i faces macro i + partner, so that the two take their write
# data from the same wires in the channel between them.
proc place_columns {macros x y rows {partner 0}} {
    global macro_width macro_height keepout pin_channel grid_x
    set ordered {}
    foreach inst $macros {
        set index [regexp -all -inline {\d+} [$inst getName]]
        if {$partner > 0} {
            set within [expr {$index % $partner}]
            set column [expr {2 * ($within / $rows) + $index / $partner}]
            set index [expr {$column * $rows + $within % $rows}]
        }
        lappend ordered [list $index $inst]
    }
    set ordered [lsort -dictionary -index 0 $ordered]
    set columns [list $x \
        [expr {$x + $macro_width + $pin_channel}] \
        [expr {$x + 2 * $macro_width + $pin_channel + 2 * $keepout}] \
        [expr {$x + 3 * $macro_width + 2 * $pin_channel + 2 * $keepout}]]
    set slot 0
    foreach entry $ordered {
        set column [expr {$slot / $rows}]
        set row [expr {$slot % $rows}]
        set mx [snap [lindex $columns $column] $grid_x floor]
        set my [snap [expr {$y - $row * ($macro_height + 2 * $keepout)}] 0.048 floor]
        set orient [expr {$column % 2 ? "R0" : "MY"}]
        place_macro -macro_name [[lindex $entry 1] getName] -location [list $mx $my] -orientation $orient
        [lindex $entry 1] setPlacementStatus FIRM
        incr slot
    }
}
set macros_width [expr {4 * $macro_width + 2 * $pin_channel + 2 * $keepout}]

# hub A: three rows at the north edge against the input pins, clear of the passage below
set hub_x [expr {$notch_x - $keepout - $macros_width - $grid_x}]
set hub_y [expr {$die_height - $keepout - $macro_height}]
place_columns $line_buffer $hub_x $hub_y 3

# hub B: four rows between P2's pins and P3's pins, centred in height, leaving the
# approach from the passage free; bank b of band set 0 faces bank b of set 1
set hub_left [expr {$inner_x + $phase_width + [lindex $passage 0] + $lane_approach}]
set hub_right [expr {$outer_x - $lane_approach}]
set hub_x [expr {($hub_left + $hub_right - $macros_width) / 2}]
set hub_y [expr {($notch_y + 2 * $macro_height + 6 * $keepout) / 2}]
place_columns $output_banks $hub_x $hub_y 4 [expr {[llength $output_banks] / 2}]

# pins
# Pins are drawn as shapes on the edge, centred on a track of their layer, because the pin
# placer puts a pin of a polygon die onto the bounding box and not onto an inner edge.
set pin_length 0.384
set notch_gap 0.096
proc place_row {names layer start step edge side {gap 0.0} {avoid {}}} {
    global pin_length block dbu
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [$tech_layer getWidth]
    set position $start
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: no port $name" }
        if {$side eq "north"} {
            lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin count step_dbu
        } else {
            lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin count step_dbu
        }
        set track [expr {$origin + round(($position * $dbu - $origin) / double($step_dbu)) * $step_dbu}]
        foreach span $avoid {
            lassign $span low high
            if {$track >= $low * $dbu && $track <= $high * $dbu} {
                set position [expr {$position + ceil(($high - $position) / $step) * $step}]
                set track [expr {$origin + round(($position * $dbu - $origin) / double($step_dbu)) * $step_dbu}]
            }
        }
        set edge_dbu [expr {round(($side eq "west" ? $edge + $gap : $edge - $gap) * $dbu)}]
        set length [expr {round($pin_length * $dbu)}]
        set half [expr {$width / 2}]
        switch $side {
            west { set box [list $edge_dbu [expr {$track - $half}] [expr {$edge_dbu + $length}] [expr {$track + $half}]] }
            east { set box [list [expr {$edge_dbu - $length}] [expr {$track - $half}] $edge_dbu [expr {$track + $half}]] }
            north { set box [list [expr {$track - $half}] [expr {$edge_dbu - $length}] [expr {$track + $half}] $edge_dbu] }
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tech_layer {*}$box
        $pin setPlacementStatus FIRM
        set position [expr {$position + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# The register port and the test access run down the left edge, the register port beside
# P0 and the test access around the channel between P0 and P1.
set register_port [concat csr_clk csr_rst_n csr_req csr_write [bus csr_addr 12] \
    [bus csr_wdata 32] csr_ack [bus csr_rdata 32]]
set test_access [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
proc pitch {length count track} {
    expr {floor($length / $count / $track) * $track}
}
set step [pitch [expr {min(2.16 * [llength $register_port], $phase_height - 10.0)}] [llength $register_port] 0.048]
place_row $register_port M4 [expr {$upper_y + $phase_height - 5.0}] -$step 0 west
set step 1.92
place_row $test_access M4 [expr {$upper_y - $channel / 2 + $step * [llength $test_access] / 2}] -$step 0 west

# Clock and core reset enter at the notch corner, the input stream climbs the east edge
# of hub A and the output stream runs east along the north edge of hub B. The router
# takes the cut-out quarter as a wide obstruction, so pins on the inner edges stand back
# from it by more than the wide-metal spacing of M5 and M6 (0.072 um).
place_row {clk rst_n} M6 [expr {$notch_y + 2.0}] 2.0 $notch_x east $notch_gap
set input_stream [concat in_valid in_ready [bus in_data 256]]
set step [pitch [expr {$die_height - $notch_y - 10.0}] [llength $input_stream] 0.064]
place_row $input_stream M6 [expr {$notch_y + 8.0}] $step $notch_x east $notch_gap
# The output stream's M5 pins keep clear of the M7 straps, whose via stacks reach the
# rail just below the inner edge (two spacing markers on the first clean route).
set output_stream [concat out_valid out_ready out_last [bus out_data 256]]
set spans [strap_spans $notch_x $outer_x 0.4]
set blocked [expr {[llength $spans] * ($strap_width + 0.8)}]
set step [pitch [expr {$outer_x - $notch_x - 8.0 - $blocked}] [llength $output_stream] 0.048]
place_row $output_stream M5 [expr {$notch_x + 6.0}] $step $notch_y north $notch_gap $spans

# Routes cannot cross a partition east to west, so the channels beside P1 keep rows only
# near the channel above it. A buffer tree with branches on both sides of P1 or P2 would
# need a detour of hundreds of microns through that channel.
cut_rows -halo_width_x $keepout -halo_width_y $keepout
set reach_y [expr {round(($phase_height - $channel_reach) * $dbu)}]
set channels [list [list 0 [expr {round($phase_x * $dbu)}]] \
    [list [expr {round(($phase_x + $phase_width) * $dbu)}] [expr {round($inner_x * $dbu)}]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach span $channels {
        if {[$box yMax] <= $reach_y && [$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# A row that ends under an M7 strap gets a via stack cut to the rails' part of the strap,
# whose M5 pad can break M5.W.3: such rows give up the sites up to the strap's edge.
set trim_margin 0.1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {[$box xMin] / double($dbu)}]
    set high [expr {[$box xMax] / double($dbu)}]
    set cut_low 0
    set cut_high 0
    set step [expr {$strap_width + $strap_spacing}]
    foreach end [list $low $high] side {low high} {
        set k [expr {round(($end - $strap_offset) / $step)}]
        set centre [expr {$strap_offset + $k * $step}]
        set span_low [expr {$centre - $strap_width / 2.0 - $trim_margin}]
        set span_high [expr {$centre + $strap_width / 2.0 + $trim_margin}]
        if {$end <= $span_low || $end >= $span_high} continue
        if {$side eq "low"} {
            set cut_low [expr {int(ceil(($span_high - $low) * $dbu / $site_width))}]
        } else {
            set cut_high [expr {int(ceil(($high - $span_low) * $dbu / $site_width))}]
        }
    }
    if {$cut_low == 0 && $cut_high == 0} continue
    set sites [expr {[$row getSiteCount] - $cut_low - $cut_high}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [expr {$x + $cut_low * $site_width}] $y $orient HORIZONTAL \
            $sites $site_width
    }
    incr trimmed
}
puts "floorplan: $trimmed rows trimmed clear of the M7 straps"

# well taps; the halo keeps rows clear of the partitions and macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $keepout -halo_width_y $keepout

flow_hook floorplan
report_design_area
save_stage 1_floorplan
