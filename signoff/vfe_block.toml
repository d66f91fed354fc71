# what the layouts of every release share: SRAM models, inserted scan,
# allowed constants and the clones; the modes and the bumps are each
# layout's own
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
reason = "scan chains are stitched by location after the cloning stage of placement, and again in the order of the clock leaves once the tree is built"

# responses are OKAY (0) or SLVERR (2), so bit 0 of each is always 0
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the control registers answer only OKAY or SLVERR, whose codes have bit 0 clear"

# every register is a 32-bit word, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are word-aligned and the byte offset of an address is ignored"

# the placement clones these registers by location; the random runs of the
# RTL comparison start each clone apart from its original
[[retimed]]
registers = ["u_core.u_mlp.u_lanes.bcast_act_q*", "u_core.u_mlp.u_lanes.lane_ctrl_q*"]
reason = "the cloning stage copies the broadcast and lane-control registers by location after placement, and the final netlist is proved equal to the synthesized one by the equivalence check"
