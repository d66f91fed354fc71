Sign-off after the mutant proofs
================================

Run signoff-6 repeats the whole sign-off on commit ac338eb, which adds the
sequential proofs of surviving mutants 21 and 102 and runs them in CI, but
changes neither the RTL nor the flow. The proof of mutant 1 came later and
does not touch them either. It ran ``make signoff`` in a fresh clone with an
empty build folder, without ``--record``, in 25.5 minutes on a machine shared
with other work. It ended::

    PASS  slack        36 of 36 items passed, 238 s
    PASS  gatesim      18 of 18 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1211 s
            note: 38607 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone lay outside the project's working area, where the locked limits
cannot be reached, so the lock check had nothing to compare there. Run alone
in the working clone on the same commit
(``signoff run signoff/vfe.toml --only lock``), it passed 2 of 2 items.

All 108 figures of the report equal those of release-1 except the simulation
time of the RTL check, so the layout is the one of release 1.0. The project's
own checks and the bench figures gave the same results as signoff-5::

    floorplan check: passed
    scan_shift_mismatches 0
    xstate_unknown_samples 0       (RTL, synthesized and final netlist)
    slvt_share_pct 4.5
    broadcast_max_loads 16

    figure                 rtl   synth   final
    lanes                   32      32      32
    cycles_per_point        80      80      80
    latency_min            106     106     106
    latency_max            106     106     106
    crossing_latency         2       2       2

The mutants check still reports survivors 1, 21 and 102, because the sign-off
command does not read the project's proofs. Their status is given in
*Euphrates-VFE verification*, section Mutants that survive.
