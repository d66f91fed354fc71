include = ["signoff/vfe.limits.toml", "signoff/vfe_modes.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "design.json"

# tiles whose origin has bit 14 unlike its sign bit, on the testbench's class;
# run in the coverage and mutant checks (doc/verification.rst)
[[extra_bench]]
top = "vfe_origin_tb"
files = ["sim/sram_log_pkg.sv", "model/vfe_model_pkg.sv", "tb/vfe_bench_pkg.sv", "tests/bench/vfe_origin_tb.sv"]
plusargs = ["+test=far_origins +seed=20"]

[files]
synth = "build/syn/vfe_top.v"
def = "build/late/final.def"
gds = "build/late/final.gds"

# views committed for integration by make committed-views
[[rebuilt]]
committed = "views/*.pins"
built = "build/late/views/*.pins"

[[rebuilt]]
committed = "views/*.lef"
built = "build/late/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/late/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/late/views/*.sdc"
