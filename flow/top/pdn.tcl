source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/straps.tcl

load_stage $::env(RESULTS)/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the top's cells, and a mesh of M7, M8 and M9 over the whole L.
# M8 and M9 carry only power, so they are covered with straps of both nets at the widest
# pitch the spacing rules allow for their width: 1.5 um straps 1.0 um apart, VDD and VSS
# alternating every 2.5 um. A 16 um bump pad then lands on three straps of its own net
# on M9. With one 1.6 um pair every 25 um, the mesh was the larger part of a 6.6% drop.
set bump_pitch 50.0
set pad 16.0
set mesh_width 1.5
set mesh_gap 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_gap)}]
set mesh_offset 0.5
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
# Without a cut pitch the V6 cuts of these stacks stand 34 nm apart, against 45 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen packs the cuts closer than the via spacing rules of the upper layers allow
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 drops onto their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells deconv_phase -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: M7 drops onto their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo 2.0
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078

pdngen

# Bumps sit on the 50 um grid, VDD where the column and row numbers add up to an even
# number and VSS elsewhere. Each feeds its net on every M9 strap of that net that lies
# whole under its 16 um pad, at five points 3 um apart along the strap, and the list
# becomes the power sources of sign-off.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set die [$block getDieArea]
set sources [dict create VDD {} VSS {}]
set bumps 0
for {set x [expr {$bump_pitch / 2}]} {$x * $dbu < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2}]} {$y * $dbu < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
        set net_name [expr {round(($x + $y) / $bump_pitch - 1) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach strap [dict get $straps $net_name] {
            lassign $strap x_min y_min x_max y_max
            if {$x_min < ($x - $pad / 2) * $dbu || $x_max > ($x + $pad / 2) * $dbu} continue
            set centre [expr {($x_min + $x_max) / 2.0 / $dbu}]
            foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
                set feed [expr {$y + $offset}]
                if {$feed * $dbu >= $y_min && $feed * $dbu <= $y_max} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $feed]
                }
            }
        }
        if {[llength $points]} {
            dict lappend sources $net_name {*}$points
            incr bumps
        }
    }
}
set out [open $::env(RESULTS)/power_sources.toml w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    puts $out "sources.$net_name = \[\n    [join [dict get $sources $net_name] ",\n    "],\n\]"
}
close $out
puts "pdn: $bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

check_power_grid -net VDD
check_power_grid -net VSS

flow_hook pdn
save_stage 3_pdn
