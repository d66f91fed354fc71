# what the layouts of releases 1.0, 1.1 and 1.2 share: SRAM models,
# inserted scan, supply bumps, allowed constants and the clones; the modes
# are each grade's own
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

# SoC bumps 50 um apart for each rail, each taken as the points of the three
# M9 straps of its rail under a 16 um pad
[power]
sources.VDD = [
  ["M9", 11.070, 21.0],
  ["M9", 16.470, 21.0],
  ["M9", 21.870, 21.0],
  ["M9", 65.070, 21.0],
  ["M9", 70.470, 21.0],
  ["M9", 75.870, 21.0],
  ["M9", 113.670, 21.0],
  ["M9", 119.070, 21.0],
  ["M9", 124.470, 21.0],
  ["M9", 162.270, 21.0],
  ["M9", 167.670, 21.0],
  ["M9", 173.070, 21.0],
  ["M9", 11.070, 71.0],
  ["M9", 16.470, 71.0],
  ["M9", 21.870, 71.0],
  ["M9", 65.070, 71.0],
  ["M9", 70.470, 71.0],
  ["M9", 75.870, 71.0],
  ["M9", 113.670, 71.0],
  ["M9", 119.070, 71.0],
  ["M9", 124.470, 71.0],
  ["M9", 162.270, 71.0],
  ["M9", 167.670, 71.0],
  ["M9", 173.070, 71.0],
  ["M9", 11.070, 121.0],
  ["M9", 16.470, 121.0],
  ["M9", 21.870, 121.0],
  ["M9", 65.070, 121.0],
  ["M9", 70.470, 121.0],
  ["M9", 75.870, 121.0],
  ["M9", 113.670, 121.0],
  ["M9", 119.070, 121.0],
  ["M9", 124.470, 121.0],
  ["M9", 162.270, 121.0],
  ["M9", 167.670, 121.0],
  ["M9", 173.070, 121.0]
]
sources.VSS = [
  ["M9", 40.770, 21.0],
  ["M9", 46.170, 21.0],
  ["M9", 51.570, 21.0],
  ["M9", 89.370, 21.0],
  ["M9", 94.770, 21.0],
  ["M9", 100.170, 21.0],
  ["M9", 137.970, 21.0],
  ["M9", 143.370, 21.0],
  ["M9", 148.770, 21.0],
  ["M9", 186.570, 21.0],
  ["M9", 191.970, 21.0],
  ["M9", 197.370, 21.0],
  ["M9", 40.770, 71.0],
  ["M9", 46.170, 71.0],
  ["M9", 51.570, 71.0],
  ["M9", 89.370, 71.0],
  ["M9", 94.770, 71.0],
  ["M9", 100.170, 71.0],
  ["M9", 137.970, 71.0],
  ["M9", 143.370, 71.0],
  ["M9", 148.770, 71.0],
  ["M9", 186.570, 71.0],
  ["M9", 191.970, 71.0],
  ["M9", 197.370, 71.0],
  ["M9", 40.770, 121.0],
  ["M9", 46.170, 121.0],
  ["M9", 51.570, 121.0],
  ["M9", 89.370, 121.0],
  ["M9", 94.770, 121.0],
  ["M9", 100.170, 121.0],
  ["M9", 137.970, 121.0],
  ["M9", 143.370, 121.0],
  ["M9", 148.770, 121.0],
  ["M9", 186.570, 121.0],
  ["M9", 191.970, 121.0],
  ["M9", 197.370, 121.0]
]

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
