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

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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
proc arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {[regexp "\\($::clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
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
    set level top
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} { set level $instance }
    }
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

# paths across the partition pins, and every path
proc worst_across {side pins} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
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
set sides [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check side} $sides {
    set worst {}
    foreach direction {into out_of} pins [list $inputs $outputs] {
        set path [expr {[llength $pins] ? [worst_across $side $pins] : {}}]
        if {![llength $path]} {
            puts "$check $direction $block: no path"
            continue
        }
        puts [format "%s %s %s: %.1f ps, %s to %s" $check $direction $block {*}$path]
        if {![llength $worst] || [lindex $path 0] < $worst} { set worst [lindex $path 0] }
    }
    result ${check}_across [expr {[llength $worst] && $worst >= 0}] \
        [expr {[llength $worst] ? [format "%.1f ps" $worst] : "no path across the pins"}]

    # Every path from a register or memory to a register or memory. Port paths are left
    # to each level's sign-off: their budgets count from the mean clock arrival of the
    # level's own registers, and in one flat session that mean takes in the partitions'
    # registers too, so a port path here is timed against another reference. The worst
    # port path is printed, not judged.
    set worst_path [find_timing_paths -path_delay $side -from $register_starts -to $register_ends \
        -sort_by_slack -group_path_count 1]
    if {[llength $worst_path]} {
        set worst_path [lindex $worst_path 0]
        set slack [get_property $worst_path slack]
        puts [format "%s, every path between registers and memories: %.1f ps, %s to %s" $check $slack \
            [get_full_name [get_property $worst_path startpoint]] \
            [get_full_name [get_property $worst_path endpoint]]]
        result $check [expr {$slack >= 0}] [format "%.1f ps" $slack]
    } else {
        result $check 0 "no path between registers"
    }
    set port_paths [concat \
        [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -sort_by_slack -group_path_count 1] \
        [find_timing_paths -path_delay $side -to [all_outputs] -sort_by_slack -group_path_count 1]]
    set port_path {}
    foreach candidate $port_paths {
        if {![llength $port_path] || [get_property $candidate slack] < [get_property $port_path slack]} {
            set port_path $candidate
        }
    }
    if {[llength $port_path]} {
        puts [format "note: %s at the ports, not judged here: %.1f ps, %s to %s" $check \
            [get_property $port_path slack] \
            [get_full_name [get_property $port_path startpoint]] \
            [get_full_name [get_property $port_path endpoint]]]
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
