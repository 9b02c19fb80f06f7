kind = "block"
kit = "ihp-sg13g2"
cells = 62000                   # twice the estimate of 31,000 placed cells; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"  # topmetal2 belongs to the chip

# clocks
[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 8.68                # 2,400 x 48 kHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# ring phy, south edge
[[timing.port]]
name = ["ring_a_*", "ring_b_*"]
modes = ["func"]
input_ns = [0.0, 5.64]
output_ns = [0.0, 5.64]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

# local audio streams, north edge
[[timing.port]]
name = ["loc_*"]
modes = ["func"]
input_ns = [0.0, 3.47]
output_ns = [0.0, 3.47]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# apb3 and interrupt, east edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift, every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and static controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and hop latency
[[goal]]
figure = "bench_frame_cycles"
max = 2400

[[goal]]
figure = "bench_max_hop_latency_cycles"
max = 320

# outline, fixed at rtl freeze: 2,649.12 x 2,037.42 um die at 45% utilization, the same for every revision
[[goal]]
figure = "die_area_um2"
min = 5397300
max = 5397400

# workload power at the typical corner, recovered from 95.0 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 80
