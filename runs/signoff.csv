name,figure,value
deconv_phase,bench_busy_fraction,0.503
deconv_phase,bench_csr_transfer_cycles_max,11
deconv_phase,bench_full_window_end_ns,23652.6
deconv_phase,bench_full_window_start_ns,12036.3
deconv_phase,bench_half_window_end_ns,57988
deconv_phase,bench_half_window_start_ns,34755.5
deconv_phase,bench_idle_window_end_ns,3831.08
deconv_phase,bench_idle_window_start_ns,1704.08
deconv_phase,bench_pass_cycles_per_channel,1
deconv_phase,cell_area_um2,9361.5
deconv_phase,core_area_um2,24870.4
deconv_phase,die_area_um2,24870.4
deconv_phase,excepted_endpoints,0
deconv_phase,exceptions,4
deconv_phase,hold_slack_ns,0.008298
deconv_phase,period_ns,0.709
deconv_phase,power_mw,104.031
deconv_phase,setup_slack_ns,0.016621
deconv_phase,synth_cells,61582
deconv_phase,timed_endpoints,34474
deconv_phase,wire_length_um,352129
gromwell_deconv,bench_busy_fraction,0.503
gromwell_deconv,bench_csr_transfer_cycles_max,11
gromwell_deconv,bench_full_window_end_ns,23652.6
gromwell_deconv,bench_full_window_start_ns,12036.3
gromwell_deconv,bench_half_window_end_ns,57988
gromwell_deconv,bench_half_window_start_ns,34755.5
gromwell_deconv,bench_idle_window_end_ns,3831.08
gromwell_deconv,bench_idle_window_start_ns,1704.08
gromwell_deconv,bench_pass_cycles_per_channel,1
gromwell_deconv,cell_area_um2,12537.5
gromwell_deconv,core_area_um2,245076
gromwell_deconv,die_area_um2,245338
gromwell_deconv,excepted_endpoints,4833
gromwell_deconv,exceptions,16
gromwell_deconv,hold_slack_ns,0.008458
gromwell_deconv,max_delays_ns,6.709
gromwell_deconv,period_ns,0.709
gromwell_deconv,power_mw,556.127
gromwell_deconv,setup_slack_ns,0.004806
gromwell_deconv,synth_cells,42126
gromwell_deconv,timed_endpoints,68882
gromwell_deconv,wire_length_um,1.13841e+06
