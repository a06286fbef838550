set options [dict create -blackbox {} -lib {} -clock_gate {} -unset_setup_to {}]
foreach {key value} $argv {
    if {$key in {-blackbox -lib -unset_setup_to}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
foreach key {-top -files -sdc -out} {
    if {![dict exists $options $key]} {
        error "usage: synth.tcl -top NAME -files LIST -sdc FILE -out NETLIST \[-blackbox MODULE\].. \[-lib FILE\].. \[-clock_gate CELL\] \[-unset_setup_to PINS\].."
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
set out_dir [file dirname $out]

set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

# libraries: the slow corner from LIB_FILES, base Vt first, and views of hardened blocks
read_liberty {*}$env(LIB_FILES) {*}[dict get $options -lib]
set_dont_use $env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set files {}
set list [open [dict get $options -files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
foreach module [dict get $options -blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$files

# Registers stay as written so that the sign-off RTL check and scan can name them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Setup exceptions that end at the given pins of a black box are taken out again here; layout
# and sign-off keep them. gatesyn keeps the enable multiplexer of a register whose path it
# counts as excepted, and it counted a setup-only false path into one partition's scan_in pins
# against the registers that feed that partition's other pins: at the top the false path into
# the four partitions' scan_in pins left 876 register bits ungated (1,722 gates for 11,513 bits
# with it, 1,848 for 12,389 without). Only wires reach these pins, so the logic is the same.
foreach pins [dict get $options -unset_setup_to] {
    unset_path_exceptions -setup -to [get_pins $pins]
}

# Registers that share an enable go behind an inferred gate. The gate's test enable is
# tied low here and joined to scan_en by the scan step in layout.
set clock_gate [dict get $options -clock_gate]
if {$clock_gate ne ""} {
    unset_dont_use $clock_gate
    set_clock_gating -cells $clock_gate
}

# SLVT counts as 30% larger than its LVT twin, which keeps it near a tenth of the cells
# and leaves the rest of the 28% to repair in layout.
set_layout_estimate -figures {leak_price 0.3}

synthesize -effort medium -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out
