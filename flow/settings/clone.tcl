# broadcast registers whose loads are shared out by place
set clone_patterns {
  u_core.u_mlp.u_lanes.bcast_act_q*
  u_core.u_mlp.u_lanes.lane_ctrl_q*
}
set max_loads 16
# each register also drives the scan input of the next flop in its chain
set scan_loads 1
# loads left free on each clone for the repairs after placement
set spare_loads 0
set inverter_master INVx2_ASAP7_75t_L
