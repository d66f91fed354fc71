# the requantizer pool's shadow banks, 1,024 registers behind each gate, came
# out 15 ps late on the mean in release 1.4's extracted tree, where the tree
# stage's estimate put them level with the lane accumulators that load them.
# At 25 ps on that estimate (run lp-1) they went to the root net and came out
# 25 ps early, pulled the mean insertion 10 ps down and grew the port class;
# the weight row registers came out 20 ps ahead of the lane weights they load
set gate_retap {
  u_core.u_mlp.u_requant.u_bank_a_gate.u_icg loaders 10
  u_core.u_mlp.u_requant.u_bank_b_gate.u_icg loaders 10
  u_core.u_mlp.u_weights.u_row_gate.u_icg loads -5
}
