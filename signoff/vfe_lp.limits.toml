# Euphrates-VFE, low-power revision of the compact block: the specification's
# limits. Release 1.4.1's function and clocks in release 1.3's SoC slot.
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

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# point stream (north)
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# voxel output stream (south)
[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite control (north), on lite_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# ISP-to-NPU crossing bus (west in, east out)
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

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

# throughput: cycles per point scale inversely with lanes (80 at 32)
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

# the smaller SoC slot: die 192.78 x 128.52 um (core 189.54 x 126.36 um with
# the same margins), 3:2, long side east-west, about 65% starting utilization
# of the synthesized cells (about 5,760 um2) and the 9,831 um2 of SRAMs
[[goal]]
figure = "die_area_um2"
min = 24770
max = 24780

# power at TT on the sustained workload: at most 50 mW. The kit's Liberty
# charges each SRAM clock pin on every edge, about 2.87 mW per SRAM at this
# clock whatever its enable, and most of the nine are accessed in a few
# cycles of each point's 80; with their clocks gated by their accesses the
# sum falls by about 20 mW from release 1.4's 66.7 mW
[[goal]]
figure = "power_mw"
max = 50
