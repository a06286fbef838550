namespace eval scan {}

proc scan::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Replace every instance of plain_master by scan_master, keeping name, place and nets,
# and tie the scan enable pin to enable_net. Instances whose name matches a skip pattern
# stay as they are.
proc scan::swap {plain_master scan_master enable_port {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $scan_master]
    if {$master eq "NULL"} { error "scan::swap: no master $scan_master" }
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain_master && ![matches [$inst getName] $skip]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
    }
    puts "scan: [llength $flops] flops became $scan_master"
    return [llength $flops]
}

# Output net of an instance pin, made if the pin drives nothing yet.
proc scan::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove cells left driving nothing but the net that a port no longer uses (tie cells
# and their buffers).
proc scan::remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
    odb::dbNet_destroy $net
}

# Stitch the scan flops into chains of equal length in a serpentine order over bands of
# the die: scan_in[k] -> flops -> scan_out[k]. Returns the chains as lists of names.
proc scan::stitch {scan_master chains in_port out_port {skip {}} {band 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_height [expr {int($band * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_master || [matches [$inst getName] $skip]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set count [llength $flops]
    if {$count < $chains} { error "scan::stitch: $count flops for $chains chains" }

    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set input [$block findBTerm "$in_port\[$chain\]"]
        set output [$block findBTerm "$out_port\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan::stitch: no port for chain $chain" }

        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $input connect $net
        }
        set names {}
        foreach entry [lrange $flops $first $last] {
            set inst [lindex $entry 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set net [output_net $inst QN]
            lappend names [$inst getName]
        }

        set old [$output getNet]
        if {$old ne "NULL"} {
            $output disconnect
            remove_dangling $old
        }
        $output connect $net
        lappend result $names
    }
    puts "scan: $count flops in $chains chains of [expr {$count / $chains}] or more"
    return $result
}

proc scan::write_chains {chains file} {
    set out [open $file w]
    set index 0
    foreach names $chains {
        puts $out "chain $index [llength $names]"
        foreach name $names { puts $out "  $name" }
        incr index
    }
    close $out
}
