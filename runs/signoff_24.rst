=============================
Sign-off with the extra bench
=============================

Run signoff-24 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 662cb0e, which adds the extra bench ``vfe_origin_tb`` to
``signoff/vfe.toml`` (*Euphrates-VFE verification*, section Faults that the
testbench once missed) and changes no RTL, testbench, model, constraint or
flow file. It ran in 121 minutes beside a CI run on another clean checkout of
the same commit, and make exited 0. The verdict lines::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r16: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r17: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r18: 29 passed; not applicable: frozen, antenna, levels, faults, record

The coverage and mutant checks of ``vfe`` ran the extra bench's run
``far_origins``, which passed (19,666 cycles)::

    PASS  coverage     3 of 3 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 628 s
    lines pass 99.772 % (at least 90), 877 of 879 covered
    branches pass 98.939 % (at least 90), 373 of 377 covered
    all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Coverage and the mutants caught are those of the testbench alone, as the
check's notes say; the extra bench adds no covered line or branch and catches
no further mutant of the draw. ``--record`` left ``runs/signoff.csv`` as
committed, so every recorded figure of the ten configurations equals
signoff-23's. The own checks passed on all ten layouts: the floorplan check
twice on each, the scan shift with 0 mismatches on each, and the four-state
check with 0 unknown samples on the RTL and both netlists of each. Release
1.7's and 1.8's layout pictures are byte for byte the committed ones; the
pictures of the other releases were not compared.
