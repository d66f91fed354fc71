Release 1.2
===========

Release 1.2 is the 1.2 GHz speed grade of release 1.1: release 1.1's RTL laid
out again at a ``clk`` period of 0.8333 ns and a ``lite_clk`` period of
1.6666 ns, in release 1.1's die, macro places and pin order (*Euphrates-VFE
specification*, section Speed grade of release 1.2). ``make signoff``
rebuilds release 1.0 and the grade side by side, signs release 1.0 off, runs
the ECO of release 1.1 on release 1.0's database and signs it off, and then
signs the grade off with ``signoff/vfe_1200.toml``.

.. image:: layout_1_2.png
   :alt: routed layout of the 1.2 GHz grade

The picture is the grade's layout of run signoff-13. It looks like release 1.0's:
the same macros, the lane array in the middle, the crossing band along the
south edge and the pins where release 1.1 has them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Command
     - Run
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 773cac0
     - signoff-11
     - stopped
   * - ``make signoff SIGNOFF_FLAGS=--record`` at b6acdad
     - signoff-12
     - stopped
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 68aa483
     - signoff-13
     - 39.1 min
   * - ``signoff run signoff/vfe_1200.toml -j 8 --release`` in that clone,
       at 0f51a95
     - release-3
     - 12.0 min
   * - ``make signoff`` at 0a2a28a
     - signoff-14
     - 39.8 min

Each ran in a new clone with an empty build folder, inside the working area so
that the lock was compared too. signoff-11 was stopped during release 1.0's
sign-off run when trial grade-4 was taken in (below). signoff-12 was stopped
during the ECO's sign-off run, after release 1.0's had failed its rebuilt
check::

    FAIL  rebuilt      5 of 6 items passed, 2 s
            fail views/vfe_top_model.sdc: differs from build/late/views/vfe_top_model.sdc

The model constraints of the views are the func SDC without
``set_driving_cell``, and the SDC now holds the table of both grades. Commit
68aa483 writes the grade into the model constraints and commits them anew for
all three releases. The Liberty views built from them did not change.

signoff-13 gave these verdicts::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.0's and release 1.1's figures in ``runs/signoff.csv`` came out
unchanged, and the grade's 23 figures were added (commit 0f51a95). The grade's
layout was that of trial grade-4 (the same DEF byte for byte), and its
committed views equal the built ones. The own checks passed on all three
layouts (below), and the bench figures of the grade's RTL and netlists were
printed by ``make bench-figures`` at 0.8333 ns.

release-3 ran the grade's configuration with the release bars on the same
build, after the commit of the recorded figures had been pulled into the
clone. It ended::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        15 of 15 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  drc          3 of 3 items passed, 644 s
    PASS  gatesim      22 of 22 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vfe_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. Release 1.2
is commit 0f51a95, which holds the grade's recorded figures.

signoff-14 ran ``make signoff`` on a new clone of 0a2a28a, which differs from
0f51a95 in documents alone, and compared every configuration's figures with
``runs/signoff.csv``::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Its grade layout was that of signoff-13 byte for byte, and every own check
passed again on the three layouts.

Attempts
--------

Every attempt ran the whole flow of the grade from synthesis to GDS (about two
minutes on eight threads) and was judged from its paths, its own checks and,
from grade-3 on, the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - grade-1
     - Release 1.1's RTL synthesized at 0.8333 ns, release 1.1's floorplan
       rules with the core fixed to release 1.1's, pins by the pin placer
     - Placed +34.5 ps with ideal clocks, routed +24.1 ps at SS (flow). The
       922 pins kept their order but moved by up to 1 um
   * - grade-2
     - Pins placed from release 1.1's committed pin order file
     - Pin order file equal to release 1.1's. Placed +38.9 ps, routed
       +9.7 ps (flow). Two lane-control clones drove 17 loads after routing
       (``FAIL fanout``), because setup repair after the tree had remapped
       logic onto them
   * - (trial)
     - The clones' output nets held as don't-touch during repair
     - Setup after the tree fell from grade-2's +14.4 to +1.4 ps, and the
       flow's ECO stage stopped on a held net. Not taken
   * - grade-3
     - Each clone keeps one load free (``spare_loads 1``)
     - 116 drivers, 16 loads at most. Sign-off run grade-try: every check
       passed but record (no rows yet), setup +32.9 ps at SS, hold +20.7 ps
       at SS and +5.2 ps at FF, 72.8 mW. 1,748 delay cells on hold paths,
       716 of them on the requantizer's bank B registers
   * - grade-4
     - No hold repair after the tree (``cts_hold_repair 0``)
     - 761 delay cells. Sign-off slack, clocks and electrical checks passed:
       setup +27.7 ps at SS, hold +21.6 ps at SS and +3.9 ps at FF. Taken in
       as the grade's flow (commit b6acdad)

The bank B cause was read from the paths. On grade-3's routed layout a bank B
register with a 41.6 ps delay cell still had 55.2 ps of hold at FF, its launch
from a lane accumulator at 148.3 ps and its capture at 181.2 ps. The flow's
estimate after the tree had put these registers further behind, and the hold
repair of that stage padded them. With hold repaired on global routes alone,
the global-route repair and the ECO stage (128 delay cells at ends under 6 ps)
did the work.

Paths and thresholds
--------------------

The worst paths by class at placement, after routing and at sign-off are
tabled in the specification's section Paths that limit the grade. The worst
path of the final layout runs from the requantizer's ``shift_product_q`` to
``scaled_q``::

    Startpoint: u_core.u_mlp.u_requant.g_unit[0].u_unit.shift_product_q[3]$_DFF_P_
    Endpoint: u_core.u_mlp.u_requant.g_unit[0].u_unit.scaled_q[48]$_DFF_P_
      0.3066 ^ ...shift_product_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.0079 ^ hold7254/Y (HB1xp67_ASAP7_75t_R)
      1.0807 ^ ...scaled_q[48]$_DFF_P_/CLK, capture edge at 0.8333
      0.0277   slack (MET)

The launch register sits behind the product stage's clock gate and its clock
arrives 59 ps after the capture register's, and a delay cell that the hold
repair on global routes put at the capture end takes 31 ps. The path has that
room, which a different balance of the requantizer's gated branches could
give back, on top of its 27.7 ps. The second path, +32.8 ps, runs from
``vox_tready`` into the drain's count, within the 385 ps that the port has
inside the block.

On the final layout 3,665 of 42,886 standard cells are SLVT (8.5%), 18,489
LVT and 20,732 RVT, against 1,936 of 42,274 (4.6%) in release 1.1. All 9,867
flops, latches and clock gates are LVT, and so are the 640 buffers of the two
trees.

Release 1.1 and release 1.2
---------------------------

Release 1.1's figures are those of signoff-8 and its clock report (the ECO
kept release 1.0's clock tree), the grade's those of signoff-13 and ``make
clock-report`` on its layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, 0.9375 ns
     - Release 1.2, 0.8333 ns
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.6 / +157.1 / +215.7
     - +27.7 / +136.7 / +189.4
   * - Setup slack, shift, SS / TT / FF (ps)
     - +5,573.8 / +5,688.4 / +5,747.0
     - +5,617.5 / +5,721.4 / +5,774.1
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +18.9 / +13.4 / +5.0
     - +21.2 / +11.1 / +3.9
   * - Port-register skew (sign-off)
     - 32.4 ps of 46.9
     - 30.5 ps of 41.7
   * - Clock skew, latency, slew (sign-off)
     - 52.8 ps, 255.6 ps, 35.4 ps
     - 48.8 ps, 282.8 ps, 31.4 ps
   * - ``clk`` insertion mean, SS / FF
     - 246.3 / 149.0 ps
     - 266.4 / 166.0 ps
   * - ``lite_clk`` minus ``clk``, SS
     - 8.0 ps
     - 17.5 ps
   * - Skew across the lane array, SS
     - 25.1 ps
     - 24.9 ps
   * - SRAM clock leads at FF
     - 38.9 to 57.8 ps
     - 46.0 to 61.8 ps
   * - Clock buffers (``clk``, ``lite_clk``), clock power
     - 531 and 37, 3.5 mW
     - 599 and 41, 4.3 mW
   * - Hold cells
     - 799 (release 1.0's, kept by the ECO)
     - 805
   * - Power at TT, sustained workload
     - 66.4 mW
     - 72.4 mW
   * - Power with the assumed SRAM term scaled by 1.125
     -
     - 75.0 mW
   * - Leakage at TT
     - 1.2 mW
     - 1.2 mW
   * - Static IR drop, VDD / VSS
     - 1.24% / 1.20%
     - 1.36% / 1.30%
   * - Synthesized cells, placed cells
     - 36,848, 42,274
     - 38,050, 42,886
   * - Standard-cell area, utilization routed
     - 6,948.7 um2, 57.4%
     - 7,047.4 um2, 57.8%
   * - SLVT share
     - 4.6%
     - 8.5%
   * - Broadcast and lane-control drivers, most loads
     - 117, 16
     - 116, 16
   * - DRC markers of the stock classes, wire length
     - 38,619, 451,257 um
     - 38,998, 447,855 um

The power with the scaled SRAM term is 72.4 + 21 x (1.2 / 1.0667 - 1) =
75.0 mW, computed here from the sign-off figure.

``make bench-figures`` on the grade's sign-off run, with every log at the
grade's clock::

    clock period 0.8333 ns in every run
    figure                 rtl   synth   final
    lanes                   32      32      32
    cycles_per_point        80      80      80
    latency_min            106     106     106
    latency_max            106     106     106
    crossing_latency         2       2       2

At 80 cycles a point the grade takes 15.0 M points/s. The patched bench's
``planes`` and ``boxes`` runs dropped no voxel (``bench_shape_drops`` 0).

Own checks
----------

On the grade's layout (signoff-13): the floorplan check passed at the
floorplan (fixed core) and on the final layout, the scan shift simulation
ran through all 17 chains (9,749 flops) with ``scan_shift_mismatches 0``, the
four-state reset check gave ``xstate_unknown_samples 0`` on the patched RTL,
the synthesized and the final netlist, the Vt check gave ``slvt_share_pct
8.5`` with every flop, latch and clock gate LVT, and the fanout check gave
``broadcast_max_loads 16`` over 116 drivers. The same checks passed on the
layouts of releases 1.0 and 1.1 in the same run.

Not checked
-----------

- The SRAMs' timing, power and IR figures rest on their typical-only views and
  on the limits' assumed 21 mW. The power with that assumption scaled by the
  clock ratio is computed here, not by the sign-off command.
- The netlist simulations run at zero delay. No timed gate-level simulation
  was run at 0.8333 ns.
- The ``lite_clk`` tree arrives 17.5 ps after ``clk`` at SS, beyond the 10 ps
  aimed at under Clock tree in the specification, because the delay buffers
  at its root were chosen on the estimate after the tree. Paths between the
  clocks meet setup and hold at sign-off, so it was left as it is.
