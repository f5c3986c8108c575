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
# bound on crossings and asynchronous inputs: one core cycle
max_delay_ns = 7.233

# functional clocks: the core at 138.24 MHz, the ring unchanged
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.233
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

# the chip's budgets at 122.88 MHz scaled by 7.233 / 8.138, rounded up
[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.0, 2.667]
output_ns = [0.0, 2.667]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 3.645]
output_ns = [0.0, 3.645]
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

# the revisions' outline, 2,434.08 x 1,285.20 um
[[goal]]
figure = "die_area_um2"
max = 3128300
