source [file dirname [info script]]/load.tcl

# The SDC that the timing views were written from. A Liberty check counts from the clock
# pin and carries no max-delay bound, so the checks are timed without set_max_delay and
# set_min_delay, and the lines left out are listed. Delays do not depend on path
# exceptions, and without them a hold false path keeps its early arrivals.
if {$::env(PART) eq "checks"} {
    set dropped {set_max_delay set_min_delay}
} else {
    set dropped {set_max_delay set_min_delay set_false_path set_multicycle_path}
}
set source [open $::env(VIEWS)/views.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set notes {}
# A model carries no exception that ends on an inner pin, so the checks leave out a false
# path to get_pins too (the setup false path into the partitions' scan_in pins).
foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in $dropped || ($command eq "set_false_path" && [string match {*-to \[get_pins*} $line])} {
        lappend notes [list dropped $::env(PART) [string trim $line]]
    } else {
        lappend kept $line
    }
}
set sdc [file rootname $::env(TARGET)].sdc
set target [open $sdc w]
puts $target [join $kept \n]
close $target

read_db $::env(RESULTS)/$::env(SOURCE).odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/$::env(SOURCE).spef

if {[sta::time_sta_ui 1e-12] != 1.0 || [sta::capacitance_sta_ui 1e-15] != 1.0} {
    error "the SDC's units are not ps and fF"
}
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

set out [open $::env(TARGET) w]
puts $out "units ps fF"
foreach note $notes { puts $out $note }

set inputs {}
set clock_pins {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { error "clock [get_name $clock] has [llength $sources] sources" }
    dict set clock_pins [get_name $clock] [get_full_name [lindex $sources 0]]
}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [dict values $clock_pins]} { lappend inputs $port }
}

proc slew {port edge} { ps [sta::time_ui_sta [get_property $port slew_max_$edge]] }
proc port_slew {port} {
    if {[slew $port rise] != [slew $port fall]} { error "[get_full_name $port] rises and falls at different slews" }
    slew $port rise
}

# checks: each input from the edge of each clock that captures it, worst path first
if {$::env(PART) eq "checks"} {
    # the parent applies its own clock uncertainty
    unset_clock_uncertainty [all_clocks]
    set roles {setup setup recovery setup hold hold removal hold}
    dict for {name pin} $clock_pins {
        set clock [get_clocks $name]
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            foreach edge {rise fall} {
                foreach min_max {max min} {
                    set worst {}
                    foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $min_max \
                            -group_path_count 20 -endpoint_path_count 1] {
                        if {[$end is_output_delay]} continue
                        set role [$end check_role]
                        if {![dict exists $roles $role]} { error "[get_full_name $port]: check of unknown role $role" }
                        set time [$end target_clk_time]
                        if {$min_max eq "max"} {
                            set value [expr {$time - [$end slack]}]
                        } else {
                            set value [expr {-[$end slack] - $time}]
                        }
                        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                        set type [dict get $roles $role]_$clock_edge
                        if {![dict exists $worst $type] || $value > [lindex [dict get $worst $type] 0]} {
                            dict set worst $type [list $value [get_full_name [get_property $end endpoint]]]
                        }
                    }
                    dict for {type found} $worst {
                        lassign $found value endpoint
                        puts $out [list check [get_full_name $port] $pin $type $edge [ps $value] \
                            [slew [get_ports $pin] rise] [slew $port $edge] $endpoint]
                    }
                }
            }
        }
    }
}

# delays: clock to output, launched by registers alone, and input to output, each
# against the net's whole load
if {$::env(PART) eq "delays"} {
    # the parent derates the block's delays as those of any other cell
    unset_timing_derate
    create_clock -name view_port -period [get_property [lindex [all_clocks] 0] period]
    set_input_delay 0 -clock view_port $inputs
    set outputs [all_outputs]
    proc net_load {port} {
        format %.4f [expr {[[get_nets -of_objects $port] capacitance [sta::cmd_corner] max] * 1e15}]
    }
    proc arrivals {from start to related type} {
        foreach min_max {max min} time {late early} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths {*}$from -${edge}_to $to -path_delay $min_max \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set port [get_property $end endpoint]
                    puts $::out [list delay [get_full_name $port] $related $type $time $edge \
                        [ps [$end data_arrival_time]] $start [net_load $port]]
                }
            }
        }
    }

    dict for {name pin} $clock_pins {
        set_output_delay 0 -clock $name $outputs
        arrivals [list -rise_from [get_clocks $name]] [slew [get_ports $pin] rise] $outputs $pin rising_edge
        arrivals [list -fall_from [get_clocks $name]] [slew [get_ports $pin] fall] $outputs $pin falling_edge
    }

    set_output_delay 0 -clock view_port $outputs
    foreach port $inputs {
        arrivals [list -from $port] [port_slew $port] $outputs [get_full_name $port] combinational
    }
}

puts $out "end"
close $out
