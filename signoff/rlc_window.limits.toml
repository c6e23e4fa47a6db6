kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 0.6
macro_mw.fakeregfile_128x64 = 0.8

[[goal]]
figure = "retx_rate"
value = "bench_sustained_retx / bench_sustained_cycles"
min = 1.0

[[goal]]
figure = "release_rate"
value = "bench_sustained_releases / bench_sustained_cycles"
min = 1.0

[[goal]]
figure = "bench_nack_latency"
max = 7

# outline at RTL freeze: 128 x 128 um from the first synthesis at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16384
