# tally of voxel-cap drops, kept by the mutant through a reset; the two copies may
# differ only while no header can be written before the next tile_open clears both
tally = "u_top.u_core.u_drain.g_tile_count[3].tally_q"
apart = [tally]
lemmas = [
    implies(differs(tally), all_of(eq(g("u_top.u_core.u_input.state_q").extract(1, 1), 0),
                                   eq(g("u_top.u_core.u_drain.phase_q"), 0))),
]
