# release 1.7: release 1.1 with CTRL.enable cleared at E0 of lite_rst_n, a new
# implementation in the standard footprint with release 1.1's pin order
include = ["signoff/vfe.limits.toml", "signoff/vfe_modes.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "$r17_design"

# the patched design; its testbench with release 1.1's RTL is the negative
# case of make test-r17-bench
[vars]
r17_design = "build/r17/design.json"
r17_build = "build/r17"

[files]
synth = "$r17_build/syn/vfe_top.v"
def = "$r17_build/late/final.def"
gds = "$r17_build/late/final.gds"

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
figure = "r17_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# the pin order of release 1.1, which release 1.7 keeps
[[rebuilt]]
committed = "views/release_1_1/*.pins"
built = "$r17_build/late/views/*.pins"

# views of release 1.7, committed by make r17-committed-views
[[rebuilt]]
committed = "views/release_1_7/*.lef"
built = "$r17_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_7/*.lib"
built = "$r17_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_7/*.sdc"
built = "$r17_build/late/views/*.sdc"
