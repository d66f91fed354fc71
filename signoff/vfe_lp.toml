# release 1.5: the low-power revision of the compact block, release 1.4.1's
# function with each SRAM clock behind a gate of its own, a rebuilt tree and
# the spare cells of flow/spare_plan.txt again
include = [
  "signoff/vfe_lp.limits.toml",
  "signoff/vfe_modes.toml",
  "signoff/vfe_block.toml",
  "signoff/vfe_compact_bumps.toml",
]
design = "$lp_design"

[vars]
lp_design = "build/lp/design.json"
lp_build = "build/lp"

[files]
synth = "$lp_build/syn/vfe_top.v"
def = "$lp_build/late/final.def"
gds = "$lp_build/late/final.gds"

# probe-cap drops over the patch and box runs of the patched testbench
[[goal]]
figure = "bench_max_shape_drops"
max = 0

# 80 cycles per point, and a latency of 106 for every point
[[goal]]
figure = "bench_cycles_per_point"
min = 80
max = 80

[[goal]]
figure = "bench_max_latency_max"
max = 106

[[goal]]
figure = "bench_min_latency_min"
min = 106

[[goal]]
figure = "lp_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# reads of STATUS whose bit 4 the patched testbench checked
[[goal]]
figure = "bench_drops_reads"
min = 1

# release 1.3's pins, held by its committed pin file
[[rebuilt]]
committed = "views/release_1_3/*.pins"
built = "$lp_build/late/views/*.pins"

# views of release 1.5, committed by make lp-committed-views
[[rebuilt]]
committed = "views/release_1_5/*.lef"
built = "$lp_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_5/*.lib"
built = "$lp_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_5/*.sdc"
built = "$lp_build/late/views/*.sdc"
