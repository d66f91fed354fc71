# Euphrates-VFE, 1.2 GHz speed grade of the flat block: the specification's
# limits. The core clock follows the LPDDR5X-9600 command clock (9600 / 8 MHz).
kind = "block"
kit = "asap7"

# planned size 48,000 cells; the ceiling is twice that
cells = 96000

# lite_clk is divided from clk outside the block and is phase-locked to it
related_clocks = [["clk", "lite_clk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# IR-drop assumption for the SRAMs, per instance
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram7_256x34 = 1.0, fakeram7_256x32 = 1.0 }

# functional mode: 1.2 GHz core, 600 MHz AXI4-Lite (exactly twice the period)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets keep the share of the period that the 1.0667 GHz grade gives

# point stream (north), 44.8% of the period
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]

# voxel output stream (south), 50.1%
[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]

# AXI4-Lite control (north), on lite_clk, 40% of its period
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

# ISP-to-NPU crossing bus (west in, east out), 54.9%
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

# resets and every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# nine SRAMs: 2 x 256x34, 1 x 256x32, 2 x 64x256, 4 x 256x128
[[goal]]
figure = "macro_area_um2"
min = 9831

# throughput: cycles per point scale inversely with lanes (80 at 32), so
# 15.0 M points/s at 32 lanes
[[goal]]
figure = "bench_lanes"
min = 24
max = 32

[[goal]]
figure = "point_rate"
value = "bench_cycles_per_point * bench_lanes"
max = 2560

# point latency: at most cycles per point plus 30, identical for every point
[[goal]]
figure = "latency_over_rate"
value = "bench_max_latency_max - bench_cycles_per_point"
max = 30

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# crossing bus: exactly two cycles
[[goal]]
figure = "bench_min_crossing_latency"
min = 2

[[goal]]
figure = "bench_max_crossing_latency"
max = 2

# the outline of release 1.0, so the grade drops into the same SoC slot:
# die 213.03 x 142.02 um
[[goal]]
figure = "die_area_um2"
min = 30250
max = 30260

# power budget at TT on the sustained workload: release 1.1's 66.4 mW scaled
# by the clock ratio (74.7 mW), plus 7% for faster cells
[[goal]]
figure = "power_mw"
max = 80
