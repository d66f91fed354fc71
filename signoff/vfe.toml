include = ["signoff/vfe.limits.toml", "signoff/vfe_modes.toml", "signoff/vfe_block.toml", "signoff/vfe_bumps.toml"]
design = "design.json"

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
