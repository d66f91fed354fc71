# the cone runs from the voxel registers to the digit-sum register; other
# registers, clock gates and SRAMs stop it too
set cone_end_pattern {u_core.u_hash.digit_sum_q*}
set cone_stop_masters {DFF* SDF* ICG* fakeram*}
set cone_start_pattern {u_core.u_quant.voxel_*}

# names of the new cells and nets, and of the flow's fill
set eco_prefix eco_hash
set fill_pattern FILLER_*
set eco_fill_prefix ECO_FILLER_

# the new cells start at the old cone and move to the mean of their pins
set spread_rounds 20
set eco_max_displacement 40

# repair of the new cone only; the rest of the layout is held
set eco_setup_margin 0
set eco_hold_margin 0
