kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_job_interval_cycles"
max = 416

[[goal]]
figure = "latency_over_interval"
value = "bench_node_latency_cycles - bench_job_interval_cycles"
max = 32

[[goal]]
figure = "latency_spread"
value = "bench_max_node_latency_cycles - bench_min_node_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 18830
