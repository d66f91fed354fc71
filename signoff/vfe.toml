include = "signoff/vfe.limits.toml"
design = "design.json"

[files]
synth = "build/syn/vfe_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

# project models of the kit macros: a write replaces the word
[[macro]]
name = "fakeram7_256x34"
model = ["sim/sram_model.sv", "sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/sram_model.sv", "sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/sram_model.sv", "sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/sram_log_pkg.sv", "sim/sram_model.sv", "sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the cloning stage of placement"
