# Brodnica-BFW beamforming weight engine: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 instances; this is the synthesis ceiling.
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power, judged at the workload's power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clk_core: 140 MHz in function and memory BIST, 20 MHz in scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.215]

# pclk: 50 MHz, asynchronous to clk_core
[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.215]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.215]

# channel input, north edge
[[timing.port]]
name = ["ch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# weight read port, south edge
[[timing.port]]
name = ["wgt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# transmit sample bus, west in and east out
[[timing.port]]
name = ["txs_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# test ports, every mode
[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# all 256 slots have weights within 160 us of the last sounding vector
[[goal]]
figure = "bench_weights_done_cycles"
max = 22400

# one channel vector every 5 cycles or better, sustained over a zone
[[goal]]
figure = "bench_vector_interval_cycles"
max = 5.0

# outline at 48% utilization, fixed at RTL freeze: die 2,652.96 x 2,056.32 um
[[goal]]
figure = "die_area_um2"
max = 5455400
