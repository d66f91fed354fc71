# drain_done is tile_sent_q alone in the mutant; the invariants show that
# tile_sent_q is never set outside PHASE_FINISH once the reset has been seen, by
# following the last slot-map beat from its issue to its handshake
shared_from = 1
settle_from = 2
drain = "u_top.u_core.u_drain."
rst_q = g("u_top.u_core.rst_q")
phase = g(drain + "phase_q")
sub = g(drain + "sub_q")
item63 = eq(g(drain + "item_q").extract(0, 6), 63)
finish = eq(phase, 6)
not_sent = eq(g(drain + "tile_sent_q"), 0)
last_out = all_of(g(drain + "vox_tvalid"), g(drain + "vox_tlast"))
no_last_out = eq(last_out, 0)
safe = all_of(finish, not_sent, no_last_out)

# beat buffer; last_q is declared [0:2], so entry e is bit 2 - e
count = g(drain + "count_q")
head = g(drain + "head_q")
tail = g(drain + "tail_q")
filled = [g(drain + "filled_q").extract(e, 1) for e in range(3)]
last = [g(drain + "last_q[%d+:1]" % (2 - e)) for e in range(3)]
done = [all_of(filled[e], last[e]) for e in range(3)]
none_done = all_of(*[eq(d, 0) for d in done])
used = [any_of(all_of(eq(count, 1), eq(head, e)),
               all_of(eq(count, 2), any_of(eq(head, e), eq(head, (e + 2) % 3))),
               eq(count, 3)) for e in range(3)]
beat = g(drain + "beat_entry_q")
mid_beat = any_of(all_of(eq(phase, 3), ne(sub.extract(0, 2), 0)), all_of(eq(phase, 5), ne(sub, 0)))
feature = eq(g(drain + "f_valid_q"), 1)
feature_entry = g(drain + "f_entry_q")

# coordinate and slot-map pipeline, stage k + 1 in bit k
valid = [g(drain + "slow_valid_q").extract(k, 1) for k in range(3)]
lane3 = [g(drain + "slow_last_q").extract(k, 1) for k in range(3)]
entry = [g(drain + "slow_entry_q[%d+:2]" % (2 * k)) for k in range(3)]
final = [all_of(valid[k], g(drain + "slow_slot_q").extract(k, 1), g(drain + "slow_mask_q").extract(k, 1))
         for k in range(3)]

lemmas = [implies(any_of(eq(prefix, 1), eq(prefix, 2), eq(prefix, 3)), eq(rst_q, 0))]
invariants = [
    implies(eq(rst_q, 0), eq(g(drain + "vox_tvalid"), 0)),
    implies(eq(not_sent, 0), finish),
    implies(last_out, all_of(finish, not_sent, none_done)),
    implies(final[0], all_of(eq(phase, 5), eq(sub, 7), item63, none_done, eq(final[1], 0), eq(final[2], 0))),
    implies(final[1], all_of(safe, none_done, eq(final[2], 0))),
    implies(final[2], all_of(safe, none_done)),
    any_of(*[all_of(eq(head, h), eq(count, c), eq(tail, (h + c) % 3)) for h in range(3) for c in range(4)]),
    implies(any_of(eq(phase, 3), eq(phase, 4)), eq(sub.extract(2, 1), 0)),
    implies(mid_beat, all_of(pick(used, beat), eq(pick(filled, beat), 0),
                             eq(pick(last, beat), all_of(eq(phase, 5), item63)))),
    implies(feature, all_of(pick(used, feature_entry), eq(pick(filled, feature_entry), 0),
                            eq(pick(last, feature_entry), 0), eq(any_of(*valid), 0),
                            any_of(eq(phase, 4), all_of(eq(phase, 5), eq(sub, 0))))),
]
for e in range(3):
    invariants.append(implies(done[e], all_of(safe, *[eq(done[other], 0) for other in range(3) if other != e])))
    invariants.append(implies(filled[e], used[e]))
for k in range(3):
    invariants.append(implies(valid[k], all_of(pick(used, entry[k]), eq(pick(filled, entry[k]), 0))))
    invariants.append(implies(all_of(valid[k], lane3[k], pick(last, entry[k])), final[k]))
    own = all_of(eq(phase, 5), eq(sub, 7)) if k == 0 else const(0, 1)
    invariants.append(implies(all_of(mid_beat, valid[k], lane3[k], eq(entry[k], beat)), own))
    for younger in range(k):
        invariants.append(implies(all_of(valid[younger], valid[k], lane3[k]), ne(entry[younger], entry[k])))
