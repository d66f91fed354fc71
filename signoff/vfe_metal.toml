# release 1.4.1: STATUS bit 4 (drops) added to release 1.4 by a change of
# the metal layers alone, wired from the spare cells of release 1.4
include = [
  "signoff/vfe_compact.limits.toml",
  "signoff/vfe_modes.toml",
  "signoff/vfe_block.toml",
  "signoff/vfe_compact_bumps.toml",
]
design = "$metal_design"

[vars]
metal_design = "build/metal/design.json"

[files]
synth = "build/metal/syn/vfe_top.v"
def = "build/metal/late/final.def"
gds = "build/metal/late/final.gds"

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
figure = "metal_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0
