set_thread_count $::env(NUM_THREADS)

# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Behind a clock tree the constraints count port budgets from the registers' mean
# clock arrival, so they are read with clock_tree_built set.
proc load_stage {odb {tree 0}} {
    read_db $odb
    set ::clock_tree_built $tree
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
}
