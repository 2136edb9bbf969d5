# Kuchipudi-AZI top level after a functional ECO (azi_top_eco): the limits of azi_top, unchanged
kind = "block"
kit = "ihp-sg13g2"

# the top's own logic was estimated at 30,000 instances; the planned size is
# set at twice that, and sign-off allows 1.5 times the planned size
cells = 60000

[limits]
# 3% static drop per rail, shared equally between top and partition
ir_drop_pct = 1.5

[routing]
# the top routes through TopMetal2
top_layer = "TopMetal2"

# core_clk 155 MHz and ingest_clk 125 MHz, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = ["ingest_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# scan shift 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, functional mode
[[timing.port]]
name = ["ingest_t*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_t*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

# throughput: a weight table (512 sets at one per 64 cycles) within one segment
[[goal]]
figure = "bench_solver_table_cycles"
max = 32768

# throughput: one output per cycle where every channel's taps share a word, one per two otherwise
[[goal]]
figure = "compute_cycle_ratio"
value = "bench_compute_cycles / bench_compute_cycles_allowed"
max = 1.0

# outline derived at RTL freeze: partitions at 62% utilization, 1.3:1, 2977 x 2290 um
[[goal]]
figure = "die_area_um2"
max = 6817330
