source [file dirname [info script]]/../common/load.tcl

load_stage $::env(RESULTS)/2_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps run at half the M6 pitch, so that the short rows in the macro pin
# channels reach a strap near either end. At 5.4 um the drop there was 0.87%.
# At an offset of 0.86 um the straps and their vias stay clear of the weight macros'
# M4 pin edges, whose spacing an offset of 0.3 um broke (54 pairs too close).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.86
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# weight macros: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 R180 MX MY} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

flow_hook pdn
save_stage 3_pdn
