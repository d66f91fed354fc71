Sign-off of the final commit
============================

Run signoff-7 repeats the whole sign-off on commit 9d3929e, the last commit
of the work on issue 7, which holds the proofs of all three surviving mutants
and changes neither the RTL nor the flow since release 1.0. It ran
``make signoff`` in a fresh clone inside the project's working area, with an
empty build folder and without ``--record``, in 19.2 minutes, beside a CI run
on another clean checkout of the same commit. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  gatesim      18 of 18 items passed, 719 s
    PASS  drc          3 of 3 items passed, 864 s
            note: 38607 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 931 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults

The clone lay where the locked limits can be reached, so the lock check ran
in the same run, unlike in signoff-6. Every figure of ``runs/signoff.csv``
came out equal to the recorded one, and the layout picture that the run drew
is byte for byte the committed ``runs/layout.png``: setup +32.6 ps (func) and
+5,574 ps (shift) at SS, hold +18.7 ps at SS and +5.0 ps at FF, 42,223 placed
cells, 6,944 um2 of standard cells, 57.4% routed utilization, 66.4 mW at TT,
1.24% IR drop on VDD, no DRC marker judged, no router violation. The
project's own checks, the clock report and the bench figures gave the same
results as signoff-5 and signoff-6::

    floorplan check: passed
    scan_shift_mismatches 0
    xstate_unknown_samples 0       (RTL, synthesized and final netlist)
    slvt_share_pct 4.5
    broadcast_max_loads 16
    clock_report ss.clk.insertion_mean_ps 246.3
    clock_report ss.lite_clk.insertion_mean_ps 254.3

    figure                 rtl   synth   final
    lanes                   32      32      32
    cycles_per_point        80      80      80
    latency_min            106     106     106
    latency_max            106     106     106
    crossing_latency         2       2       2

The mutants check still reports survivors 1, 21 and 102, because the sign-off
command does not read the project's proofs. Their proofs are in
*Euphrates-VFE verification*, section Proofs of equivalence. The CI run on the
other clean checkout of 9d3929e (``.ci/run``, empty HOME, only the system
directories on the PATH) passed in 23.5 minutes, with all three mutants proved
(mutant 1's induction step in 173 s) and every bad input of
``make test-prove-mutants`` rejected.
