# release 1.3: release 1.1's patched RTL, function and clocks in the smaller
# SoC slot (die 192.78 x 128.52 um), a new implementation from the netlist
# that the ECO's equivalence reads
include = [
  "signoff/vfe_compact.limits.toml",
  "signoff/vfe_modes.toml",
  "signoff/vfe_block.toml",
  "signoff/vfe_compact_bumps.toml",
]
design = "$compact_design"

[vars]
compact_design = "build/eco/design.json"
compact_build = "build/compact"

[files]
synth = "build/eco/syn/vfe_top.v"
def = "$compact_build/late/final.def"
gds = "$compact_build/late/final.gds"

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
