source [file dirname [info script]]/../../flow/common/load.tcl

read_db $::env(RESULTS)/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/8_eco.spef

# models as the view flow writes them, then without derates
file mkdir $::env(PROBE_OUT)
set name [file rootname [file tail $::env(PROBE_SDC)]]
write_timing_model -corner slow -library_name probe -cell_name $::env(DESIGN) $::env(PROBE_OUT)/${name}_derated.lib
unset_timing_derate
write_timing_model -corner slow -library_name probe -cell_name $::env(DESIGN) $::env(PROBE_OUT)/${name}_underated.lib

# the routed arc at the model's table points, as the view check times it
unset_path_exceptions -from [get_ports csr_rst_n]
create_clock -name view_port -period [get_property [lindex [all_clocks] 0] period]
set_input_delay 0 -clock view_port [all_inputs -no_clocks]
set_output_delay 0 -clock view_port [get_ports csr_ack]
set_load 0 [get_ports csr_ack]
set wire [expr {[[get_nets -of_objects [get_ports csr_ack]] capacitance [sta::cmd_corner] max] * 1e15}]

set out [open $::env(PROBE_OUT)/${name}_routed.txt w]
puts $out "slew_ps total_load_ff late_rise late_fall early_rise early_fall"
foreach slew {0 40 80 160 319.666} {
    set_input_transition $slew [get_ports csr_rst_n]
    foreach total {0.5358 10.5358 11.52 23.04 46.08 92.16} {
        set_load [expr {max(0.0, $total - $wire)}] [get_ports csr_ack]
        set line [list $slew $total]
        foreach min_max {max min} {
            foreach edge {rise fall} {
                set path [find_timing_paths -from [get_ports csr_rst_n] -${edge}_to [get_ports csr_ack] -path_delay $min_max]
                lappend line [format %.3f [expr {[$path data_arrival_time] * 1e12}]]
            }
        }
        puts $out [join $line " "]
    }
}
close $out

# start points of the gates on the path
set out [open $::env(PROBE_OUT)/${name}_gates.txt w]
foreach pin {_044772_/A1 _044772_/B1 _044772_/A2 _044772_/C1 _044772_/B2 _044772_/C2 _044774_/A _044774_/B} {
    set starts [get_fanin -flat -to [get_pins $pin] -startpoints_only -trace_arcs all]
    puts $out "$pin [get_property [get_lib_cells -of_objects [get_cells [lindex [split $pin /] 0]]] name] [lsort [lmap start $starts {get_full_name $start}]]"
}
close $out
