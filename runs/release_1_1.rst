Release 1.1
===========

Release 1.1 changes the home slot of the voxel hash to (64 x + 496 y + 136 z
+ 16) mod 511 by an ECO on the routed layout of release 1.0 (*Euphrates-VFE
release 1.1 hash ECO*). ``make signoff`` rebuilds
release 1.0 from its frozen RTL and scripts, signs it off, runs the ECO on its
database and signs the ECO's layout off with ``signoff/vfe_eco.toml``.

.. image:: layout_1_1.png
   :alt: routed layout of release 1.1 with the ECO's cells marked

The picture is the ECO layout of run signoff-8. The 82 cells of the new
home-slot logic (``eco_hash_*``) are marked in magenta, in the north band of
the core. The one buffer that the ECO's repair added (``rebuffer7454``) is
not marked.

Runs
----

Each run started from a new clone with an empty build folder:

==========================================================  ============  =========
Command                                                     Run           Time
==========================================================  ============  =========
``make signoff SIGNOFF_FLAGS=--record`` at 682e894           signoff-8     37.0 min
``make signoff`` at 55431c7                                 signoff-9     38.6 min
``signoff run ... --only bench,goals --record`` in that      record-1      0.7 min
clone
``make signoff`` at c2d2439                                 signoff-10    36.0 min
``signoff run signoff/vfe_eco.toml -j 8 --release`` in       release-2     19.6 min
that clone
==========================================================  ============  =========

Release 1.1 is commit c2d2439. signoff-10 and release-2 ran on one new clone
of it, in which release 1.0's configuration and the ECO's each compared their
figures with ``runs/signoff.csv``::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults

release-2 ran the ECO's configuration with the release bars on the same
build. Its report marks the run as a release, with no check left out::

    PASS  frozen       7 of 7 items passed, 176 s
    PASS  bench        15 of 15 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults

Both layouts of signoff-10 were those of signoff-8: the same ECO DEF and the
same pictures byte for byte, and the same figures. Its own checks, ``make
check-home`` and ``make hash-count`` passed again. Two commits share one
message: 3dca8a7 holds the run records and c2d2439 the README lines of the
same change. The log of signoff-10 begins with the lines of a first start
in the same folder, which the new clone cut off after 23 s; the run itself
is the second start.

signoff-8 rebuilt release 1.0, signed it off, ran the ECO on its database and
signed the ECO layout off. Its two verdicts were::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record

and the ECO's run ended::

    PASS  frozen       7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 671 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  gatesim      22 of 22 items passed, 886 s
    PASS  drc          3 of 3 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Release 1.0's figures, its layout picture and its views were those of
signoff-5 again. The own checks passed on both layouts (on the ECO layout:
floorplan check passed, ``scan_shift_mismatches 0``, ``xstate_unknown_samples
0`` on the patched RTL and both netlists, ``slvt_share_pct 4.6``,
``broadcast_max_loads 16``), and so did ``make check-home`` (``home_keys
33554432``, ``home_mismatches 0``) and ``make hash-count``. The bench figures
of the ECO's netlists were those of release 1.0: 32 lanes, 80 cycles per
point, latency 106 for every point and crossing latency 2 on the RTL, the
synthesized and the final netlist.

signoff-9 failed. Release 1.0's configuration passed all 30 checks that
apply, the record check among them, but the ECO's passed 30 and failed
record::

    FAIL  record       23 of 24 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_latency_spread
    SIGNOFF FAIL vfe_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Commit 86c58b4, after signoff-8, had added the ECO's goal that the latency is
the same for every point, whose figure signoff-8 could not record. record-1
ran the bench and goals checks of the ECO's configuration with ``--record`` on
the build of signoff-9, which added the one row ``eco_latency_spread 0`` and
left every other row as it was (the goals that need layout figures could not
be computed in that partial run and are not recorded by it).

Trial runs in the working tree came first. eco-1 swapped in the first
weights, (x + 391 y + 66 z + 128) mod 511, and kept 112 ps of setup slack on
the digit path. The design review then found that a wall standing on a ground
patch loses voxels with x at weight 1 (case E1 of *Euphrates-VFE design
review*), and eco-2 swapped in the weights of release 1.1, which are the first
ones rotated by six bits. A sign-off run of eco-2 (eco-try) passed every check
but record, which has no figures of its own until a run records them.

Lost voxels
-----------

The model's count (``make hash-count``, one point a voxel in raster order,
1,000 random offsets a shape, 2,000 random tiles) gives, before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Shape
     - Worst, 1.0
     - Mean, 1.0
     - Worst, 1.1
     - Mean, 1.1
   * - 16x16 ground
     - 12
     - 1.19
     - 0
     - 0.00
   * - 16x16 x-z wall
     - 36
     - 11.41
     - 0
     - 0.00
   * - 16x16 y-z wall
     - 11
     - 0.05
     - 0
     - 0.00
   * - 8x8x4 box
     - 27
     - 7.83
     - 0
     - 0.00
   * - 8x4x8 box
     - 8
     - 0.91
     - 0
     - 0.00
   * - 4x8x8 box
     - 13
     - 1.16
     - 0
     - 0.00
   * - 32x8 ground
     - 58
     - 5.92
     - 0
     - 0.00
   * - 8x32 ground
     - 16
     - 3.41
     - 0
     - 0.00
   * - 64x4 ground
     - 122
     - 71.45
     - 0
     - 0.00
   * - 4x64 ground
     - 18
     - 4.68
     - 0
     - 0.00
   * - 32x8 x-z wall
     - 68
     - 26.64
     - 0
     - 0.00
   * - 8x32 x-z wall
     - 20
     - 1.40
     - 0
     - 0.00
   * - 64x4 x-z wall
     - 126
     - 57.54
     - 0
     - 0.00
   * - 32x8 y-z wall
     - 2
     - 0.22
     - 0
     - 0.00
   * - 8x32 y-z wall
     - 7
     - 0.03
     - 0
     - 0.00
   * - 64x4 y-z wall
     - 16
     - 1.30
     - 0
     - 0.00
   * - 16x16 diagonal wall
     - 1
     - 0.01
     - 0
     - 0.00
   * - 16x16 sloped ground
     - 16
     - 0.98
     - 0
     - 0.00
   * - wall on ground
     - 34
     - 10.58
     - 0
     - 0.00
   * - 16x12 patch and 64 random voxels
     - 31
     - 10.77
     - 2
     - 0.08
   * - 2000 random tiles of 256 voxels
     - 8
     - 1.123
     - 8
     - 1.160

No shape loses more than before. The random tiles lose 1.123 voxels on
average with release 1.0 and 1.160 with release 1.1 on the same tiles, a
difference of +0.036 with a standard error of 0.040, within the two standard
errors that the target allows. The patched testbench's ``planes`` and
``boxes`` runs (12 patches and 16 boxes) kept every voxel at the block, and
printed ``FIGURE shape_drops 0``.

The ECO
-------

From the ECO stage's log and the frozen check of signoff-8:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Old cone of ``digit_sum_q`` (cells)
     - 50
   * - Cells removed, those that drove only the old cone
     - 32
   * - Cells added (new cone, and one buffer of the repair)
     - 83 (82 and 1)
   * - Start cells moved or resized
     - 0
   * - Fill cells taken out and not put back, new fill cells
     - 96, 151
   * - Nets routed again by the ECO stage, and counted by the frozen check
     - 153, 219
   * - Routing violations, antenna violations
     - 0, 0
   * - Placed cells, standard-cell area
     - 42,223 to 42,274, 6,943.6 to 6,948.7 um2
   * - Routed wire, vias
     - 450,493 to 451,257 um, 466,326 to 467,283
   * - DRC markers of rules that stock blocks break (not judged)
     - 38,607 to 38,619
   * - Worst path from the voxel registers at SS, setup and hold (flow timing)
     - +150.7 to +77.3 ps, +40.2 to +48.2 ps
   * - Worst path from the voxel registers at FF, setup and hold (flow timing)
     - +527.1 to +461.4 ps, +14.1 to +18.7 ps

The frozen check found no change in the ports, the pin shapes, the pin order,
the outline, the clock tree or the placement beyond the 32 listed cells. It
counts more rerouted nets than the ECO stage destroyed, because the detailed
router also moves neighbouring wires.

Before and after, from the sign-off runs of signoff-8 (release 1.0's
configuration and the ECO's, on the same build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, functional, SS, TT, FF
     - +32.6, +156.7, +215.8 ps
     - +32.6, +157.1, +215.7 ps
   * - Hold slack, functional, SS, TT, FF
     - +18.7, +12.9, +5.0 ps
     - +18.9, +13.4, +5.0 ps
   * - Setup slack, shift, SS and FF
     - +5,573.6, +5,747.0 ps
     - +5,573.8, +5,747.0 ps
   * - Hold slack, shift, SS and FF
     - +18.7, +5.0 ps
     - +18.9, +5.0 ps
   * - Port-register skew (limit 46.9 ps)
     - 32.4 ps
     - 32.4 ps
   * - Power at TT, sustained workload
     - 66.36 mW
     - 66.36 mW
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.20%
     - 1.24%, 1.20%
   * - Coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - SLVT share, broadcast loads (own checks)
     - 4.5%, 16
     - 4.6%, 16

The setup and hold slacks at the block's worst paths did not move, because
the new cone does not hold them. The path from the voxel registers into
``digit_sum_q`` lost 73 ps of its setup slack and keeps 77 ps (the flow's
timing at SS).

Rewiring the present adder
--------------------------

A metal-only change would rewire the 27 inputs of the present three-digit
adder. Only 12 power-of-two weight sets, the rewirings that keep the home
slot linear in the coordinates, fit three digits, and the best of them loses
250 voxels over the four target shapes (``scripts/hash_weights.py``).
Run hash-rewiring-1 searched the other rewirings with
``scripts/hash_rewiring.py`` (four seeds, 20,000 steps each), judging each on
the four target shapes at 28 offsets. The table gives the voxels lost over
those offsets, and the worst loss of one shape at 1,500 new offsets:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 14 14 16

   * - Seed
     - Release 1.0's wiring, at the 28 offsets
     - Best wiring, at the 28 offsets
     - Ground, 1,500 new offsets
     - x-z wall
     - y-z wall
     - 8 x 8 x 4 box
   * - 1
     - 556
     - 0
     - 0
     - 0
     - 8
     - 12
   * - 2
     - 569
     - 0
     - 0
     - 12
     - 0
     - 2
   * - 3
     - 523
     - 0
     - 12
     - 19
     - 0
     - 5
   * - 4
     - 688
     - 0
     - 2
     - 6
     - 0
     - 5

Each search found a wiring that keeps every voxel at its 28 offsets, and each
of these loses up to 6 to 19 voxels of some shape at 1,500 new offsets,
because a rewiring is not linear in the coordinates and its collisions move
with the carries. No
rewiring was found that meets the targets, which is not a proof that none
exists. The release 1.1 home slot needs two carry-save levels that the
present adder does not have, so it needs new cells in any case.

Not checked
-----------

- signoff-8 wrote the figures of both configurations to ``runs/signoff.csv``
  and did not compare them; signoff-10 and release-2 compared them.
- The frozen check holds the places, the clock tree and the pins, not the
  logic, which the ECO changes. The logic is held by the equiv check against
  the resynthesized patched RTL and by the rtl check against the patched RTL.
- The picture marks the cells named ``eco_hash_*`` only, not the repair's
  buffer or the new fill.
- The slacks of the paths from the voxel registers are the flow's own timing
  of the ECO stage. The sign-off timing of the whole layout passed, and its
  worst paths lie elsewhere.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates, as for release 1.0.
- The rewiring search is not a proof that no rewiring meets the targets. The
  mixed tiles of the model's count are not run through the block.
