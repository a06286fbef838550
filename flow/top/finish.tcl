# Closing steps of the route and ECO stages: detailed routing, the antenna check, fill,
# the saved database, DEF and netlist, extraction and the stage's reports.
proc finish_route {stage} {
    # A route that has not converged after a dozen passes is stopped there, and what is
    # left stands in the router's report.
    detailed_route -output_drc $::env(REPORTS)/$stage.drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -droute_end_iter 12 -verbose 1

    # The kit's technology LEF has no antenna rules and no diode cell, so this only checks.
    check_antennas -report_file $::env(REPORTS)/$stage.antenna.rpt

    filler_placement $::env(FILL_CELLS)
    global_connect

    # The database and the DEF are written ahead of extraction, which drops the router's
    # patches.
    save_stage $stage
    write_def $::env(RESULTS)/$stage.def
    write_verilog $::env(RESULTS)/$stage.v

    # Extraction refuses a layout with shorts; the report then falls back to estimates,
    # and the shorts stand in the router's report and fail the flow's check.
    file delete $::env(RESULTS)/$stage.spef
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        puts "$stage: no extraction, $message"
        estimate_parasitics -placement
    } else {
        write_spef $::env(RESULTS)/$stage.spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS)/$stage.spef
        }
    }
    report_stage $stage
    report_clock_skew > $::env(REPORTS)/$stage.skew.rpt
    report_clock_latency > $::env(REPORTS)/$stage.latency.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/$stage.hold.rpt
}
