name,figure,value
deconv_phase,bench_busy_fraction,0.5038
deconv_phase,bench_full_window_end_ns,24416.2
deconv_phase,bench_full_window_start_ns,12799.9
deconv_phase,bench_half_window_end_ns,58751.6
deconv_phase,bench_half_window_start_ns,35519.1
deconv_phase,bench_idle_window_end_ns,4615.24
deconv_phase,bench_idle_window_start_ns,2488.24
deconv_phase,bench_pass_cycles_per_channel,1
deconv_phase,cell_area_um2,9405.43
deconv_phase,core_area_um2,25443.7
deconv_phase,die_area_um2,25443.7
deconv_phase,excepted_endpoints,0
deconv_phase,exceptions,4
deconv_phase,hold_slack_ns,0.008911
deconv_phase,period_ns,0.709
deconv_phase,power_mw,103.955
deconv_phase,setup_slack_ns,0.008091
deconv_phase,synth_cells,61582
deconv_phase,timed_endpoints,34474
deconv_phase,wire_length_um,351363
