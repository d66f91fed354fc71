# release 1.6: release 1.5 with CTRL.enable cleared at E0 of lite_rst_n
include = [
  "signoff/vfe_lp.limits.toml",
  "signoff/vfe_modes.toml",
  "signoff/vfe_block.toml",
  "signoff/vfe_compact_bumps.toml",
]
design = "$r16_design"

[vars]
r16_design = "build/r16/design.json"
r16_build = "build/r16"

[files]
synth = "$r16_build/syn/vfe_top.v"
def = "$r16_build/late/final.def"
gds = "$r16_build/late/final.gds"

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
figure = "r16_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# reads of STATUS whose bit 4 the patched testbench checked
[[goal]]
figure = "bench_drops_reads"
min = 1

# release 1.3's pins, held by its committed pin file
[[rebuilt]]
committed = "views/release_1_3/*.pins"
built = "$r16_build/late/views/*.pins"

# views of release 1.6, committed by make r16-committed-views
[[rebuilt]]
committed = "views/release_1_6/*.lef"
built = "$r16_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_6/*.lib"
built = "$r16_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_6/*.sdc"
built = "$r16_build/late/views/*.sdc"
