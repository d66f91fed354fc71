# the requantizer pool's shadow banks, 1,024 registers behind each gate, came
# out 15 ps late on the mean in release 1.4's extracted tree and 20 to 27 ps
# after the lane accumulators that load them, while the tree stage's estimate
# put them level (-0.8 ps); the lead is asked of that estimate
set gate_retap {
  u_core.u_mlp.u_requant.u_bank_a_gate.u_icg 25
  u_core.u_mlp.u_requant.u_bank_b_gate.u_icg 25
}
