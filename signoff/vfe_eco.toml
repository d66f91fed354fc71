include = ["signoff/vfe.limits.toml", "signoff/vfe_modes.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "$eco_design"

# the patched design; its testbench alone with release 1.0's RTL and model is
# the negative case of make test-eco-bench
[vars]
eco_design = "build/eco/design.json"

[files]
synth = "build/eco/syn/vfe_top.v"
def = "build/eco/late/final.def"
gds = "build/eco/late/final.gds"

# the routed layout of release 1.0 is the start; only the cycle 6 cone of
# the hash changes
[frozen]
start = "build/late/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_46722_",
  "_46762_",
  "_48619_",
  "_48620_",
  "_48621_",
  "_48622_",
  "_48623_",
  "_48624_",
  "_48625_",
  "_48626_",
  "_48627_",
  "_48628_",
  "_48629_",
  "_48630_",
  "_48631_",
  "_48632_",
  "_48633_",
  "_48634_",
  "_48635_",
  "_48636_",
  "_48637_",
  "_48638_",
  "_48639_",
  "_48640_",
  "_48641_",
  "_48642_",
  "_48643_",
  "_48644_",
  "_48645_",
  "_48646_",
  "_48647_",
  "rebuffer1947",
  "rebuffer1953",
  "rebuffer1964",
]
reason = "the old home-slot cells, the part of the cone of the digit-sum register that drives nothing else, are removed by the hash ECO, which lists them in its report"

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
figure = "eco_latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# views of the ECO layout, committed by make eco-committed-views
[[rebuilt]]
committed = "views/release_1_1/*.pins"
built = "build/eco/late/views/*.pins"

[[rebuilt]]
committed = "views/release_1_1/*.lef"
built = "build/eco/late/views/*.lef"

[[rebuilt]]
committed = "views/release_1_1/*.lib"
built = "build/eco/late/views/*.lib"

[[rebuilt]]
committed = "views/release_1_1/*.sdc"
built = "build/eco/late/views/*.sdc"
