set_thread_count $::env(NUM_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(SOURCE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are left out of the estimate while the clocks are ideal.
set_propagated_clock [all_clocks]

# A net that carries a port's name without joining the port (the stitch leaves some on
# scan_out) is written under another name in Verilog but not in SPEF, so the SPEF would
# annotate the port's net with it. It is renamed before both are written.
set design [ord::get_db_block]
foreach net [$design getNets] {
    set port [$design findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename [regsub -all {[^A-Za-z0-9_]} "net_[$net getName]" _]
    }
}

if {[string match *route* [file tail $::env(SOURCE)]]} {
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
write_verilog $::env(NETLIST)
