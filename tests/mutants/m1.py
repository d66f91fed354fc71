# the mutant loads the broadcast register once more, in the cycle after tail
# phase 83, so its accumulators take one product more at the end of phase 87.
# The invariants follow that product: bank B takes it only through the shift
# input of word 31 in phases 88 to 98, and each copy stays above the words that
# the requantizer reads until a load of bank B overwrites it
settle_from = 2

# products and sums are known only to agree on equal operands
uninterpreted = ["$mul", "$add", "$sub"]

mlp = "u_top.u_core.u_mlp."
lanes = mlp + "u_lanes."
requant = mlp + "u_requant."
slot = g(mlp + "slot_q")
head = g(mlp + "phase_head_q")
tail = g(mlp + "phase_tail_q")
head_live = g(mlp + "head_live_q")
tail_live = g(mlp + "tail_live_q")

# the requantizer's schedule is decoded from the phases of the cycle before,
# and a reset in that cycle clears it
running = previous(g("u_top.u_core.rst_q"))
head_due = plus(choose(running, previous(head), const(0, 7)), 1)
tail_due = plus(choose(running, previous(tail), const(0, 7)), 1)


def due(first, last):
    return any_of(all_of(ge(head_due, first), le(head_due, last)),
                  all_of(ge(tail_due, first), le(tail_due, last)))


load = g(lanes + "bcast_load_q")
stages = ["mac_ctrl_q", "operand_ctrl_q", "lane_ctrl_q"]
enable = {s: g(lanes + s + "[1+:1]") for s in stages}
enable_m = {s: m(lanes + s + "[1+:1]") for s in stages}
first = {s: g(lanes + s + "[0+:1]") for s in stages}
words = [requant + "bank_b_q[%d+:32]" % (32 * k) for k in range(32)]
lane = [lanes + "u_lane[%d]." % i for i in range(32)]

apart = [lanes + "bcast_load_q", lanes + "bcast_act_q"] + [lanes + s + "[1+:1]" for s in stages]
apart += [lane[i] + name for i in range(32) for name in ("act_q", "product_q", "acc_q")]
apart += words

acc_differs = any_of(*[differs(lane[i] + "acc_q") for i in range(32)])
bank_differs = any_of(*[differs(word) for word in words])

lemmas = [implies(any_of(eq(prefix, 1), eq(prefix, 2), eq(prefix, 3)), eq(g("u_top.u_core.rst_q"), 0))]
invariants = [
    # phases follow the slot count
    le(slot, 79),
    implies(head_live, eq(head, slot)),
    implies(eq(head_live, 0), eq(head, 0)),
    implies(all_of(tail_live, le(slot, 46)), eq(tail, plus(slot, 80))),
    implies(eq(all_of(tail_live, le(slot, 46)), 0), eq(tail, 0)),

    # the requantizer's registered schedule
    eq(g(requant + "bank_a_load_q"), due(15, 15)),
    eq(g(requant + "bank_a_shift_q"), due(16, 46)),
    eq(g(requant + "bank_b_load_q"), any_of(due(55, 55), due(87, 87))),
    eq(g(requant + "bank_b_shift_q"), any_of(due(56, 86), due(88, 98))),

    # the head's first product of layer 1 in each stage
    implies(all_of(head_live, eq(head, 5)), all_of(load, g(lanes + "bcast_first_q"))),
    implies(all_of(head_live, eq(head, 6)), all_of(enable["mac_ctrl_q"], first["mac_ctrl_q"])),
    implies(all_of(head_live, eq(head, 7)), all_of(enable["operand_ctrl_q"], first["operand_ctrl_q"])),
    implies(all_of(head_live, eq(head, 8)), all_of(enable["lane_ctrl_q"], first["lane_ctrl_q"])),

    # a phase past its start was one less in the cycle before
    implies(all_of(head_live, ge(head, 3)), eq(head_due, head)),
    implies(ge(tail, 81), eq(tail_due, tail)),

    # the extra load, as it passes the lane stages
    implies(differs(lanes + "bcast_load_q"),
            all_of(eq(load, 0), eq(g(lanes + "bcast_first_q"), 0), eq(g(lanes + "bcast_from_feat_q"), 0),
                   any_of(eq(tail, 84), eq(tail, 0)), implies(head_live, le(head, 4)))),
    implies(differs(lanes + "bcast_act_q"), eq(enable["mac_ctrl_q"], 0)),

    # the extra product in the accumulators, until the next head's first product
    implies(acc_differs, all_of(le(head_due, 9), implies(head_live, le(head, 8)),
                                any_of(eq(tail_due, 1), ge(tail_due, 88)),
                                any_of(eq(tail, 0), ge(tail, 88)))),

    # its copies in bank B, below the shift input and above word 20
    implies(bank_differs, all_of(any_of(eq(tail_due, 1), ge(tail_due, 89)), le(head_due, 55),
                                 implies(head_live, le(head, 55)), any_of(eq(tail, 0), ge(tail, 89)))),
]
for index, s in enumerate(stages):
    invariants.append(implies(ne(enable[s], enable_m[s]),
                              all_of(eq(enable[s], 0), eq(first[s], 0), any_of(eq(tail, 85 + index), eq(tail, 0)),
                                     implies(head_live, le(head, 5 + index)))))
for i in range(32):
    invariants.append(implies(differs(lane[i] + "act_q"), eq(enable["operand_ctrl_q"], 0)))
    invariants.append(implies(differs(lane[i] + "product_q"), eq(enable["lane_ctrl_q"], 0)))
for k in range(21, 32):
    invariants.append(implies(differs(words[k]), any_of(le(tail_due, 88), ge(tail_due, 100), ge(tail_due, 120 - k))))
below = [eq(differs(words[k]), 0) for k in range(21)]
invariants += below

# before the reset has cleared the lanes' control, only the load can differ
lemmas.append(implies(le(prefix, 1), all_of(*[eq(differs(label), 0) for label in apart[1:]])))
