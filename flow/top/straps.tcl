# M7 straps of the top's grid, one VDD and one VSS in every pitch
set strap_width 0.544
set strap_spacing 4.856
set strap_pitch 10.8
set strap_offset 2.7

# Spans in x where a north-edge pin would meet a strap's via stack down to the rails,
# with a margin for the wide-metal spacing.
proc strap_spans {from to margin} {
    global strap_width strap_spacing strap_pitch strap_offset
    set spans {}
    for {set x [expr {$strap_offset + floor(($from - $strap_offset) / $strap_pitch) * $strap_pitch}]} {$x < $to} \
            {set x [expr {$x + $strap_pitch}]} {
        foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] {
            lappend spans [list [expr {$left - $margin}] [expr {$left + $strap_width + $margin}]]
        }
    }
    return $spans
}
