name,figure,value
rlc_window,bench_bank_cycles,243
rlc_window,bench_bank_nacks,125
rlc_window,bench_nack_latency,5
rlc_window,bench_sustained_cycles,4096
rlc_window,bench_sustained_releases,4096
rlc_window,bench_sustained_retx,4096
rlc_window,cell_area_um2,6514.74
rlc_window,core_area_um2,15830.7
rlc_window,die_area_um2,16384
rlc_window,excepted_endpoints,0
rlc_window,exceptions,2
rlc_window,hold_slack_ns,0.017407
rlc_window,period_ns,1.25
rlc_window,power_mw,25.9327
rlc_window,release_rate,1
rlc_window,retx_rate,1
rlc_window,setup_slack_ns,0.027813
rlc_window,synth_cells,45729
rlc_window,timed_endpoints,23476
rlc_window,wire_length_um,336131
