# Uplink combining-window manager: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# Scan shift: every clock at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["tod_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# RU ports on their rx clocks
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["tod_gray*"]
modes = ["func"]
input_ns = [0.0, 1.6]

# Configuration and O-DU egress on core_clk
[[timing.port]]
name = ["cfg_*", "odu_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Line rate, 4 x 25 Gb/s over 224 bits a PRB
[[goal]]
figure = "bench_mprb_per_s"
min = 446

# Outline fixed at RTL freeze: 229.50 x 298.08 um from 66% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
max = 68410
