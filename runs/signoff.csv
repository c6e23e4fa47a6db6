name,figure,value
lectoure_rlc,bench_notifications_before_full,599
lectoure_rlc,bench_notifications_while_full,600
lectoure_rlc,bench_poll_expiry_cycles,75
lectoure_rlc,bench_reset_poll_expiry_cycles,1614
lectoure_rlc,bench_sustained_cycles,4096
lectoure_rlc,bench_sustained_releases,4096
lectoure_rlc,bench_sustained_retx,4096
lectoure_rlc,bench_sustained_start,6575
lectoure_rlc,bench_top_nack_latency,17
lectoure_rlc,bench_wrap_done,17324
lectoure_rlc,bench_wrap_kept_number,1000
lectoure_rlc,bench_wrap_written,17445
lectoure_rlc,cell_area_um2,3751.81
lectoure_rlc,core_area_um2,146149
lectoure_rlc,die_area_um2,147968
lectoure_rlc,excepted_endpoints,226
lectoure_rlc,exceptions,12
lectoure_rlc,hold_slack_ns,0.01343
lectoure_rlc,max_delays_ns,1.25
lectoure_rlc,multicycles,15
lectoure_rlc,period_ns,1.25
lectoure_rlc,power_mw,161.302
lectoure_rlc,release_rate,1
lectoure_rlc,retx_rate,1
lectoure_rlc,setup_slack_ns,0.028979
lectoure_rlc,synth_cells,22024
lectoure_rlc,timed_endpoints,19220
lectoure_rlc,wire_length_um,316466
lectoure_rlc_eco,bench_notifications_before_full,599
lectoure_rlc_eco,bench_notifications_while_full,600
lectoure_rlc_eco,bench_poll_expiry_cycles,75
lectoure_rlc_eco,bench_reset_poll_expiry_cycles,1614
lectoure_rlc_eco,bench_sustained_cycles,4096
lectoure_rlc_eco,bench_sustained_releases,4096
lectoure_rlc_eco,bench_sustained_retx,4096
lectoure_rlc_eco,bench_sustained_start,6575
lectoure_rlc_eco,bench_top_nack_latency,17
lectoure_rlc_eco,bench_wrap_done,17324
lectoure_rlc_eco,bench_wrap_kept_number,1000
lectoure_rlc_eco,bench_wrap_written,17445
lectoure_rlc_eco,cell_area_um2,3769.98
lectoure_rlc_eco,core_area_um2,159338
lectoure_rlc_eco,die_area_um2,161312
lectoure_rlc_eco,excepted_endpoints,228
lectoure_rlc_eco,exceptions,10
lectoure_rlc_eco,hold_slack_ns,0.010139
lectoure_rlc_eco,max_delays_ns,1.25
lectoure_rlc_eco,multicycles,15
lectoure_rlc_eco,period_ns,1.25
lectoure_rlc_eco,power_mw,214.697
lectoure_rlc_eco,release_rate,1
lectoure_rlc_eco,retx_rate,1
lectoure_rlc_eco,setup_slack_ns,0.078299
lectoure_rlc_eco,synth_cells,22024
lectoure_rlc_eco,timed_endpoints,19220
lectoure_rlc_eco,wire_length_um,320455
rlc_window,bench_bank_cycles,244
rlc_window,bench_bank_nacks,125
rlc_window,bench_nack_latency,5
rlc_window,bench_sustained_cycles,4096
rlc_window,bench_sustained_releases,4096
rlc_window,bench_sustained_retx,4096
rlc_window,cell_area_um2,5362.07
rlc_window,core_area_um2,14332.4
rlc_window,die_area_um2,14884
rlc_window,excepted_endpoints,0
rlc_window,exceptions,2
rlc_window,hold_slack_ns,0.0135
rlc_window,period_ns,1.25
rlc_window,power_mw,18.8912
rlc_window,release_rate,1
rlc_window,retx_rate,1
rlc_window,setup_slack_ns,0.018376
rlc_window,synth_cells,34603
rlc_window,timed_endpoints,22478
rlc_window,wire_length_um,293518
rlc_window_eco,bench_bank_cycles,243
rlc_window_eco,bench_bank_nacks,125
rlc_window_eco,bench_nack_latency,5
rlc_window_eco,bench_sustained_cycles,4096
rlc_window_eco,bench_sustained_releases,4096
rlc_window_eco,bench_sustained_retx,4096
rlc_window_eco,cell_area_um2,6343.95
rlc_window_eco,core_area_um2,15830.7
rlc_window_eco,die_area_um2,16384
rlc_window_eco,excepted_endpoints,0
rlc_window_eco,exceptions,2
rlc_window_eco,hold_slack_ns,0.010594
rlc_window_eco,period_ns,1.25
rlc_window_eco,power_mw,25.5811
rlc_window_eco,release_rate,1
rlc_window_eco,retx_rate,1
rlc_window_eco,setup_slack_ns,0.008596
rlc_window_eco,synth_cells,44919
rlc_window_eco,timed_endpoints,23000
rlc_window_eco,wire_length_um,307934
