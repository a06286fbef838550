source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/finish.tcl

load_stage $::env(RESULTS)/6_groute.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

flow_hook route
finish_route 7_route
