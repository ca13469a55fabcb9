# Paulownia-FBC with four coder lanes (nine SRAMs), one flat level: the specification's targets
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram_256x64 = 0.6

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

# control clock, divided by two inside the block
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.35294
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite, on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

# streams, resets, scan and the divider phase
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]

# worst-case throughput: 96 cycles a tile in each lane
[[goal]]
figure = "lane_tile_cycles"
value = "bench_tile_cycles * bench_lanes"
max = 96

# four lanes, each with two 64x64 banks: eight banks and the header SRAM
[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 4
max = 4

# four lanes give one tile every 24 cycles: 64 samples a tile at 0.85 GHz,
# 2.2 Gsample/s against the 1.5 that 8K30 needs
[[goal]]
figure = "gsample_per_s"
value = "54.4 / bench_tile_cycles"
min = 2.2
