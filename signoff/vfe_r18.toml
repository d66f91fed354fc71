# release 1.8: the 1.2 GHz speed grade of release 1.7, a new implementation of
# its source in the outline and pin order of release 1.1
include = ["signoff/vfe_1200.limits.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "$r18_design"

# release 1.7's design with the grade's clocks, so that every bench run, the
# power workload among them, runs at +period_ns=0.8333
[vars]
r18_design = "build/r18/design.json"
r18_build = "build/r18"

# the project's SDC by mode, at the grade's clocks and port budgets
[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]
vars = { VFE_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]
vars = { VFE_GRADE = "1200" }

[files]
synth = "$r18_build/syn/vfe_top.v"
def = "$r18_build/late/final.def"
gds = "$r18_build/late/final.gds"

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
figure = "r18_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# the pin order of release 1.1, which the grade keeps
[[rebuilt]]
committed = "views/release_1_1/*.pins"
built = "$r18_build/late/views/*.pins"

# views of release 1.8, committed by make r18-committed-views
[[rebuilt]]
committed = "views/release_1_8/*.lef"
built = "$r18_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_8/*.lib"
built = "$r18_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_8/*.sdc"
built = "$r18_build/late/views/*.sdc"
