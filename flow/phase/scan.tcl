source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../../scripts/scan_chains.tcl

load_stage $::env(RESULTS)/1_floorplan.odb

# The partition has no synchronizer, so every flop becomes a scan flop.
scan::swap DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L scan_en

flow_hook scan
save_stage 2_scan
