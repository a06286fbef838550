# M7 straps of the top's grid, one VDD and one VSS in every pitch. At a pitch of 10.8 um
# the static drop was 2.38% on VDD and 2.66% on VSS; at 5.4 um, 1.98% and 1.92%, at a few
# cells at the ends of rows beside the memories' keep-outs, 4 um from their straps
# (runs top-signoff-2 and top-fifth-pass-b).
set strap_width 0.544
set strap_spacing 2.156
set strap_pitch 5.4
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
