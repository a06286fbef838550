source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../../scripts/scan_chains.tcl

load_stage $::env(RESULTS)/1_floorplan.odb
set block [ord::get_db_block]

# Synchronizer stages (the instances of sync_2ff, named u_*_sync) stay plain flops, so
# that no chain passes through a crossing. The reset synchronizers have flops with an
# asynchronous reset, which have no scan twin.
scan::swap DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L scan_en {*_sync.first_stage* *_sync.q*}

# every clock gate opens for shift
set enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $enable
        incr gates
    }
}
puts "scan: $gates clock gates joined to scan_en"

# The register-port flops stand inside chain 7 and hand back to the core flops through a
# latch that is open while csr_clk is low, which holds the shifted bit through the high phase.
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup]
[$latch findITerm CLK] connect [[$block findBTerm csr_clk] getNet]

flow_hook scan
save_stage 2_scan
