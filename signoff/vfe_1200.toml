# release 1.2: the 1.2 GHz speed grade of release 1.1, a new implementation of
# its patched RTL in the outline and pin order of release 1.1
include = ["signoff/vfe_1200.limits.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "$grade_design"

# the patched design with the grade's clocks, so that every bench run, the
# power workload among them, runs at +period_ns=0.8333
[vars]
grade_design = "build/g1200/design.json"
grade_build = "build/g1200"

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
synth = "$grade_build/syn/vfe_top.v"
def = "$grade_build/late/final.def"
gds = "$grade_build/late/final.gds"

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
figure = "grade_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# the pin order of release 1.1, which the grade keeps
[[rebuilt]]
committed = "views/release_1_1/*.pins"
built = "$grade_build/late/views/*.pins"

# views of the grade, committed by make grade-committed-views
[[rebuilt]]
committed = "views/release_1_2/*.lef"
built = "$grade_build/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_2/*.lib"
built = "$grade_build/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_2/*.sdc"
built = "$grade_build/late/views/*.sdc"
