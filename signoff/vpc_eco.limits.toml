# Blackfish-VPC late change (ECO) limits, from the requirements: the same as the
# frozen design's
kind = "block"
kit = "asap7"

# Planned size for the size check: about twice the estimate of 53,000 cells,
# as trial synthesis with two lanes confirmed (101,119 cells)
cells = 106000

[limits]
ir_drop_pct = 3

# Static IR is judged with 4 mW in each SRAM
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_32x46 = 4.0

# Signals on M1 to M7, chip power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Configuration clock, 300 MHz
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West, vertex in
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# West, indices in
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# West, slot-release credits out
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# East, to setup
[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# East, clip requests
[[timing.port]]
name = "clip_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register port on the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained rate in a regular mesh, from the bench's workload run
[[goal]]
figure = "bench_prims_per_cycle"
min = 2.0

# Last vertex in to primitive out, without backpressure
[[goal]]
figure = "bench_latency_max_cycles"
max = 28

# Outline fixed at RTL freeze: 2:1 rectangle at 46% starting utilization,
# die 289.44 x 144.72 um
[[goal]]
figure = "die_area_um2"
min = 41887.0
max = 41889.0
