# release 1.4: release 1.3's implementation with the spare cells of
# flow/spare_plan.txt, placed before the tree, tied and left open
include = [
  "signoff/vfe_compact.limits.toml",
  "signoff/vfe_modes.toml",
  "signoff/vfe_block.toml",
  "signoff/vfe_compact_bumps.toml",
]
design = "$spare_design"

[vars]
spare_design = "build/eco/design.json"
spare_build = "build/spare"

[files]
synth = "build/eco/syn/vfe_top.v"
def = "$spare_build/late/final.def"
gds = "$spare_build/late/final.gds"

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
figure = "spare_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# release 1.3's pins, held by its committed pin file
[[rebuilt]]
committed = "views/release_1_3/*.pins"
built = "$spare_build/late/views/*.pins"

# views of release 1.4, committed by make spare-committed-views
[[rebuilt]]
committed = "views/release_1_4/*.lef"
built = "$spare_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_4/*.lib"
built = "$spare_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_4/*.sdc"
built = "$spare_build/late/views/*.sdc"
