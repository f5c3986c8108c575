kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# bound on crossings and asynchronous inputs
max_delay_ns = 8.138

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift at 20 MHz on clk_core
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 15

# throughput at any occupancy
[[goal]]
figure = "bench_transform_cycles"
max = 512

# first sample of a hop to the last word of its packets
[[goal]]
figure = "bench_latency_cycles"
max = 1800

# outline of the compact derivative, 8% below the base revision's 3,128,300 um2
[[goal]]
figure = "die_area_um2"
max = 2878000
