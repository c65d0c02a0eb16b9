name,figure,value
bisha_ksg-peak,bench_bist_cycles,2819
bisha_ksg-peak,bench_init_cycles,258
bisha_ksg-peak,bench_kill_slots,2
bisha_ksg-peak,bench_kills_per_kcycle,7.553
bisha_ksg-peak,bench_shift_window_end_ns,2307
bisha_ksg-peak,bench_shift_window_start_ns,307
bisha_ksg-peak,bench_sweep_window_end_ns,5832.1
bisha_ksg-peak,bench_sweep_window_start_ns,2922.1
bisha_ksg-peak,bench_verdict_latency_cycles,5
bisha_ksg-peak,cell_area_um2,15306.3
bisha_ksg-peak,core_area_um2,45644.5
bisha_ksg-peak,die_area_um2,46597.6
bisha_ksg-peak,die_aspect,1.59022
bisha_ksg-peak,excepted_endpoints,1139
bisha_ksg-peak,exceptions,30
bisha_ksg-peak,hold_slack_ns,0.009164
bisha_ksg-peak,kill_sweep_efficiency,0.966784
bisha_ksg-peak,max_delays_ns,9.9697
bisha_ksg-peak,period_ns,0.969697
bisha_ksg-peak,power_mw,40.0782
bisha_ksg-peak,setup_slack_ns,0.080999
bisha_ksg-peak,synth_cells,95422
bisha_ksg-peak,timed_endpoints,112662
bisha_ksg-peak,wire_length_um,1.02777e+06
bisha_ksg-shift,bench_bist_cycles,2819
bisha_ksg-shift,bench_init_cycles,258
bisha_ksg-shift,bench_kill_slots,2
bisha_ksg-shift,bench_kills_per_kcycle,7.553
bisha_ksg-shift,bench_shift_window_end_ns,2307
bisha_ksg-shift,bench_shift_window_start_ns,307
bisha_ksg-shift,bench_sweep_window_end_ns,5832.1
bisha_ksg-shift,bench_sweep_window_start_ns,2922.1
bisha_ksg-shift,bench_verdict_latency_cycles,5
bisha_ksg-shift,cell_area_um2,15306.3
bisha_ksg-shift,core_area_um2,45644.5
bisha_ksg-shift,die_area_um2,46597.6
bisha_ksg-shift,die_aspect,1.59022
bisha_ksg-shift,excepted_endpoints,1139
bisha_ksg-shift,exceptions,30
bisha_ksg-shift,hold_slack_ns,0.009164
bisha_ksg-shift,kill_sweep_efficiency,0.966784
bisha_ksg-shift,max_delays_ns,9.9697
bisha_ksg-shift,period_ns,0.969697
bisha_ksg-shift,power_mw,13.2045
bisha_ksg-shift,setup_slack_ns,0.080999
bisha_ksg-shift,synth_cells,95422
bisha_ksg-shift,timed_endpoints,112662
bisha_ksg-shift,wire_length_um,1.02777e+06
