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

# release 1.4's routed layout is the start; the fix wires spares in the
# metal layers alone. Cell pins are on M1, so a new connection lands a V1
# via on M1: the base is the cells and V0 below M1
[frozen]
start = "build/spare/late/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0"]
reason = "release 1.4.1 connects spare cells of release 1.4 in the routing layers; no cell is added, removed, moved or resized"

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

# reads of STATUS whose bit 4 the patched testbench checked
[[goal]]
figure = "bench_drops_reads"
min = 1

# release 1.3's pins, held by its committed pin file
[[rebuilt]]
committed = "views/release_1_3/*.pins"
built = "build/metal/late/views/*.pins"

# views of release 1.4.1, committed by make metal-committed-views
[[rebuilt]]
committed = "views/release_1_4_1/*.lef"
built = "build/metal/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_4_1/*.lib"
built = "build/metal/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_4_1/*.sdc"
built = "build/metal/late/views/*.sdc"
