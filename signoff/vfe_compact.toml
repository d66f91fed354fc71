# release 1.3: release 1.1's patched RTL, function and clocks in the smaller
# SoC slot (die 192.78 x 128.52 um), a new implementation from the netlist
# that the ECO's equivalence reads
include = ["signoff/vfe_compact.limits.toml", "signoff/vfe_modes.toml", "signoff/vfe_block.toml"]
design = "$compact_design"

[vars]
compact_design = "build/eco/design.json"
compact_build = "build/compact"

[files]
synth = "build/eco/syn/vfe_top.v"
def = "$compact_build/late/final.def"
gds = "$compact_build/late/final.gds"

# the SoC's bumps over the smaller die, in columns 48.6 um and rows 50 um
# apart for each rail as over release 1.1's die, each taken as the points of
# the three M9 straps of its rail under a 16 um pad
[power]
sources.VDD = [
  ["M9", 5.670, 14.26],
  ["M9", 11.070, 14.26],
  ["M9", 16.470, 14.26],
  ["M9", 54.270, 14.26],
  ["M9", 59.670, 14.26],
  ["M9", 65.070, 14.26],
  ["M9", 102.870, 14.26],
  ["M9", 108.270, 14.26],
  ["M9", 113.670, 14.26],
  ["M9", 151.470, 14.26],
  ["M9", 156.870, 14.26],
  ["M9", 162.270, 14.26],
  ["M9", 5.670, 64.26],
  ["M9", 11.070, 64.26],
  ["M9", 16.470, 64.26],
  ["M9", 54.270, 64.26],
  ["M9", 59.670, 64.26],
  ["M9", 65.070, 64.26],
  ["M9", 102.870, 64.26],
  ["M9", 108.270, 64.26],
  ["M9", 113.670, 64.26],
  ["M9", 151.470, 64.26],
  ["M9", 156.870, 64.26],
  ["M9", 162.270, 64.26],
  ["M9", 5.670, 114.26],
  ["M9", 11.070, 114.26],
  ["M9", 16.470, 114.26],
  ["M9", 54.270, 114.26],
  ["M9", 59.670, 114.26],
  ["M9", 65.070, 114.26],
  ["M9", 102.870, 114.26],
  ["M9", 108.270, 114.26],
  ["M9", 113.670, 114.26],
  ["M9", 151.470, 114.26],
  ["M9", 156.870, 114.26],
  ["M9", 162.270, 114.26]
]
sources.VSS = [
  ["M9", 29.970, 14.26],
  ["M9", 35.370, 14.26],
  ["M9", 40.770, 14.26],
  ["M9", 78.570, 14.26],
  ["M9", 83.970, 14.26],
  ["M9", 89.370, 14.26],
  ["M9", 127.170, 14.26],
  ["M9", 132.570, 14.26],
  ["M9", 137.970, 14.26],
  ["M9", 175.770, 14.26],
  ["M9", 181.170, 14.26],
  ["M9", 186.570, 14.26],
  ["M9", 29.970, 64.26],
  ["M9", 35.370, 64.26],
  ["M9", 40.770, 64.26],
  ["M9", 78.570, 64.26],
  ["M9", 83.970, 64.26],
  ["M9", 89.370, 64.26],
  ["M9", 127.170, 64.26],
  ["M9", 132.570, 64.26],
  ["M9", 137.970, 64.26],
  ["M9", 175.770, 64.26],
  ["M9", 181.170, 64.26],
  ["M9", 186.570, 64.26],
  ["M9", 29.970, 114.26],
  ["M9", 35.370, 114.26],
  ["M9", 40.770, 114.26],
  ["M9", 78.570, 114.26],
  ["M9", 83.970, 114.26],
  ["M9", 89.370, 114.26],
  ["M9", 127.170, 114.26],
  ["M9", 132.570, 114.26],
  ["M9", 137.970, 114.26],
  ["M9", 175.770, 114.26],
  ["M9", 181.170, 114.26],
  ["M9", 186.570, 114.26]
]

# probe-cap drops over the patch and box runs of the patched testbench
[[goal]]
figure = "bench_max_shape_drops"
max = 0

# 80 cycles per point, and a latency of at most 110, the same for every point
[[goal]]
figure = "bench_cycles_per_point"
min = 80
max = 80

[[goal]]
figure = "bench_max_latency_max"
max = 110

[[goal]]
figure = "compact_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# views of release 1.3, committed by make compact-committed-views
[[rebuilt]]
committed = "views/release_1_3/*.pins"
built = "$compact_build/late/views/*.pins"

[[rebuilt]]
committed = "views/release_1_3/*.lef"
built = "$compact_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_3/*.lib"
built = "$compact_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_3/*.sdc"
built = "$compact_build/late/views/*.sdc"
