set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set top $::env(TOP)
set block $::env(BLOCK)
set clock $::env(CLOCK)

set checks {}
proc result {name passed detail} {
    lappend ::checks [list $name $passed $detail]
}

# inputs
set files [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(SDC)]
set missing {}
foreach file $files {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    puts [format "%-16s %-5s %s" inputs FAIL "missing [join $missing {, }]"]
    puts "flat timing at $corner: 0 passed, 1 failed"
    exit 1
}
set parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "extracted"}]
puts "flat timing of $top at the $corner corner"
puts "top: $::env(TOP_NETLIST), $::env(TOP_SPEF) ($parasitics)"
puts "$block: $::env(BLOCK_NETLIST), $::env(BLOCK_SPEF)"

# design
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $top

# Port delays with a reference pin (the register that at_mean_arrival finds nearest the mean
# arrival) are applied without it while the SDC is read, and set again once the parasitics
# are in. A delay that has a reference pin is never replaced, because the timer can crash
# later on.
set port_delays {}
proc record_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    set reference {}
    if {$at >= 0} {
        set reference [lindex $args $at+1]
        set args [lreplace $args $at $at+1]
    }
    lappend ::port_delays [list $command $args $reference]
    sdc_$command {*}$args
}
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} "record_delay $command {*}\$args"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints end the setup exception into the partitions' scan_in pins there,
# where the partitions are cells. Flat, those pins are hierarchical and end nothing, so
# the same exception passes through them.
set scan_entries [get_pins -quiet -hierarchical -filter "direction == input" */scan_in*]
if {[llength $scan_entries]} {
    set_false_path -setup -through $scan_entries
    puts "setup false through [llength $scan_entries] scan_in pins of the blocks, as at the top"
}

foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}

# ASAP7 has one set of extraction rules, so the same files serve the slow and the fast corner.
read_spef $::env(TOP_SPEF)
set instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
foreach instance $instances {
    read_spef -path $instance $::env(BLOCK_SPEF)
}
puts "instances of $block: [join $instances { }]"
puts ""

# A driver without parasitics, or whose network misses some of its loads, shows a SPEF
# that does not match its netlist, as when a level is read while it is being written.
# Outputs that drive nothing are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach row [lrange [split $text \n] 1 end] {
    set name [string trim $row]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]] > 1} {
        lappend unannotated $name
    }
}
result parasitics [expr {![llength $unannotated]}] [expr {[llength $unannotated]
    ? "[llength $unannotated] drivers not or not fully annotated: [join [lrange $unannotated 0 4] {, }]"
    : "every driver annotated"}]

# clock insertion at every register and macro clock pin
proc arrival {pin {clock ""}} {
    if {$clock eq ""} { set clock $::clock }
    with_output_to_variable text { report_arrival $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc level {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

foreach level [concat top $instances] {
    dict set insertion $level [list 0 1e30 -1e30]
}
set sinks 0
set unread 0
set earliest 1e30
set latest -1e30
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set times [arrival $pin]
    if {![llength $times]} {
        incr unread
        continue
    }
    lassign $times early late
    set name [get_full_name $pin]
    set level [level $name]
    lassign [dict get $insertion $level] count least most
    dict set insertion $level [list [incr count] [expr {min($least, $early)}] [expr {max($most, $late)}]]
    incr sinks
    if {$early < $earliest} { lassign [list $early $name] earliest earliest_sink }
    if {$late > $latest} { lassign [list $late $name] latest latest_sink }
}

puts "clock insertion from $clock (ps, early and late)"
puts [format "%-12s %8s %9s %9s" level sinks earliest latest]
dict for {level figures} $insertion {
    lassign $figures count least most
    if {$count} {
        puts [format "%-12s %8d %9.1f %9.1f" $level $count $least $most]
    }
}
foreach instance $instances {
    set times [arrival [get_pins $instance/$clock]]
    if {[llength $times]} {
        puts [format "%-12s %8s %9.1f %9.1f" "$instance pin" "" {*}$times]
    }
}
if {$sinks} {
    puts "earliest at $earliest_sink, latest at $latest_sink"
}
puts ""

# Skew is the latest late arrival less the earliest early one, with no credit for the shared
# trunk, as the budget counts it.
set readable [expr {$sinks > 0 && $unread == 0 && [llength $instances] > 0}]
set detail [expr {$readable ? "" : "$sinks sinks read, $unread without an arrival, [llength $instances] instances"}]
if {$corner eq "slow"} {
    set limit $::env(MAX_INSERTION)
    result insertion [expr {$readable && $latest <= $limit}] \
        [expr {$readable ? [format "%.1f ps, limit %s ps, earliest %.1f ps" $latest $limit $earliest] : $detail}]
    set limit $::env(MAX_SKEW)
    set skew [expr {$latest - $earliest}]
    result skew [expr {$readable && $skew <= $limit}] \
        [expr {$readable ? [format "%.1f ps, limit %s ps" $skew $limit] : $detail}]
}

# Reference of the port budgets. The top's sign-off counts them from the register nearest
# the mean clock arrival at the top's own registers, where at_mean_arrival in flat timing
# takes in the partitions' registers as well. Sinks are picked as sign-off picks them:
# rising-edge registers without memories and clock gates, each midway between its early
# and late arrival. Without LEF the memories are not macros here, so is_memory is asked too.
proc budget_sinks {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set times [arrival $pin $clock]
        if {[llength $times]} {
            lappend found [list [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}] $pin]
        }
    }
    return $found
}

proc mean {sinks} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}
}

proc nearest {sinks time} {
    set ranked [lmap sink $sinks { list [expr {abs([lindex $sink 1] - $time)}] {*}$sink }]
    lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end
}

proc delay_clock {arguments} {
    set at [lsearch -exact $arguments -clock]
    expr {$at >= 0 ? [lindex $arguments $at+1] : ""}
}

set budget_clocks {}
foreach entry $port_delays {
    lassign $entry command arguments reference
    if {$reference ne "" && [delay_clock $arguments] ne ""} {
        lappend budget_clocks [delay_clock $arguments]
    }
}
set references {}
set unreferenced {}
foreach budget_clock [lsort -unique $budget_clocks] {
    set every [budget_sinks $budget_clock]
    set own {}
    foreach sink $every {
        if {[level [lindex $sink 0]] eq "top"} { lappend own $sink }
    }
    if {![llength $own]} {
        puts "reference $budget_clock: none of [llength $every] registers is the top's own"
        lappend unreferenced $budget_clock
        continue
    }
    lassign [nearest $own [mean $own]] name time pin
    dict set references $budget_clock $pin
    puts [format "reference %s: mean arrival %.1f ps at the top's own %d registers, %.1f ps at all %d" \
        $budget_clock [mean $own] [llength $own] [mean $every] [llength $every]]
    set read {}
    foreach entry $port_delays {
        lassign $entry command arguments reference
        if {$reference ne "" && [delay_clock $arguments] eq $budget_clock} {
            dict set read [get_full_name $reference] $reference
        }
    }
    dict for {label object} $read {
        set times [arrival $object $budget_clock]
        set before "no arrival"
        if {[llength $times]} {
            set before [format "%.1f ps" [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
        }
        puts [format "reference %s: %s at %.1f ps, where the SDC as read took %s at %s" \
            $budget_clock $name $time $label $before]
    }
}

# A reference at a register's clock pin, a memory's or a partition's included, is the
# choice of at_mean_arrival and is replaced. Any other reference pin is kept.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
foreach entry $port_delays {
    lassign $entry command arguments reference
    if {$reference eq ""} continue
    set budget_clock [delay_clock $arguments]
    if {[dict exists $references $budget_clock] && [dict exists $clock_pins [get_full_name $reference]]} {
        set reference [dict get $references $budget_clock]
    }
    $command -reference_pin $reference {*}$arguments
}

if {[llength $unreferenced]} {
    result port_reference 0 "no register of the top's own for [join $unreferenced {, }]"
} elseif {[dict size $references]} {
    result port_reference 1 [join [lmap {name pin} $references { format "%s from %s" $name [get_full_name $pin] }] ", "]
} else {
    result port_reference 1 "no port delay counts from a register"
}
puts ""

# paths across the partition pins, between registers and at the ports
proc worst_path {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set inputs {}
set outputs {}
foreach instance $instances {
    lappend inputs {*}[get_pins $instance/* -filter "direction == input"]
    lappend outputs {*}[get_pins $instance/* -filter "direction == output"]
}
# register and memory pins that start and end paths
set register_starts [all_registers -clock_pins]
set register_ends [all_registers -data_pins]
foreach memory [get_cells -quiet -hierarchical -filter "is_macro == 1" *] {
    lappend register_starts {*}[get_pins -quiet [get_full_name $memory]/clk]
    lappend register_ends {*}[get_pins -quiet -of_objects $memory -filter "direction == input"]
}
set port_from $::env(PORT_PATH_FROM)
set port_to $::env(PORT_PATH_TO)
set sides [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check side} $sides {
    set worst {}
    foreach direction {into out_of} pins [list $inputs $outputs] {
        set path [expr {[llength $pins] ? [worst_path $side -through $pins] : {}}]
        if {![llength $path]} {
            puts "$check $direction $block: no path"
            continue
        }
        puts [format "%s %s %s: %.1f ps, %s to %s" $check $direction $block {*}$path]
        if {![llength $worst] || [lindex $path 0] < $worst} { set worst [lindex $path 0] }
    }
    result ${check}_across [expr {[llength $worst] && $worst >= 0}] \
        [expr {[llength $worst] ? [format "%.1f ps" $worst] : "no path across the pins"}]

    set path [worst_path $side -from $register_starts -to $register_ends]
    if {[llength $path]} {
        puts [format "%s, every path between registers and memories: %.1f ps, %s to %s" $check {*}$path]
        result $check [expr {[lindex $path 0] >= 0}] [format "%.1f ps" [lindex $path 0]]
    } else {
        result $check 0 "no path between registers"
    }

    foreach kind {inputs outputs} selection [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
        set path [worst_path $side {*}$selection]
        if {[llength $path]} {
            puts [format "%s %s the %s: %.1f ps, %s to %s" $check [expr {$kind eq "inputs" ? "from" : "to"}] $kind {*}$path]
            result ${check}_$kind [expr {[lindex $path 0] >= 0}] [format "%.1f ps" [lindex $path 0]]
        } else {
            result ${check}_$kind 0 "no path at the $kind"
        }
    }

    if {$port_from ne ""} {
        set ports [get_ports -quiet $port_from]
        set cells [get_cells -quiet $port_to]
        set path [expr {[llength $ports] && [llength $cells] ? [worst_path $side -from $ports -to $cells] : {}}]
        if {[llength $path]} {
            puts [format "%s from %s to %s: %.1f ps, %s to %s" $check $port_from $port_to {*}$path]
            result ${check}_port_path [expr {[lindex $path 0] >= 0}] [format "%.1f ps, %s to %s" {*}$path]
        } else {
            result ${check}_port_path 0 "no path from $port_from to $port_to"
        }
    }
}
puts ""

# summary
if {$parasitics ne "extracted"} {
    puts "note: the top's parasitics are $parasitics"
}
set passed 0
set failed 0
foreach entry $checks {
    lassign $entry name ok detail
    puts [format "%-16s %-5s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {$ok} { incr passed } else { incr failed }
}
puts "flat timing at $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
