Release 1.5
===========

Release 1.5 is the low-power revision of the compact block: release 1.4.1's
function from the RTL, each of the nine SRAM clocks behind a clock gate of
its own, the tree's late requantizer banks moved to an earlier tap, and
release 1.4's spare cells. Its power at TT on the sustained workload is
43.73 mW against release 1.4's 66.74 mW, and its hold cells 694 against
1,701. The figures below come from run lp-2 (the sign-off checks slack,
electrical, power, ir and clocks, and the clock report, on the layout built
from commit 47a10a4), which the release layout of signoff-19 and release-7
repeats byte for byte.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it was
   * - lp-1
     - First layout (commit a36fac9): SRAM gates tapped for a 50 ps lead,
       each beside its pin's BUFx4; banks aimed at 25 ps on the tree stage's
       estimate right after the tree. Sign-off subset passed.
   * - lp-2
     - Gated branches set at the end of the tree stage, banks at 10 ps on
       their loaders, the weight row 5 ps after the lane weights it loads.
       Sign-off subset passed; taken in.
   * - lp-3
     - lp-2 with a root buffer of the SRAM gates' own and a 58 ps aim
       (commit 2020780). Hold missed at FF; not taken (commit c67b1e9 takes
       it back).
   * - lp-try
     - The whole sign-off of lp-2's layout, rebuilt from c67b1e9 byte for
       byte: 29 passed, record failed for want of a row.
   * - signoff-19
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       649f82a, 92.0 min: SIGNOFF PASS for all seven configurations
       (``vfe_lp`` 29 passed; frozen, antenna, levels, faults and record
       not applicable), every own check passing; release 1.5's layout equal
       to lp-2's byte for byte.
   * - release-7
     - ``signoff run signoff/vfe_lp.toml --release`` in the same clone at
       6d255ca: SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not
       applicable), record 26 of 26, report marked release with nothing
       left out, 12.4 min.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - lp-1
     - The gates of the nine SRAMs taken off ``clk`` before the tree and
       tapped after it, the bank gates moved for a 25 ps lead on the lane
       accumulators
     - 43.84 mW, setup SS +42.5 ps, hold +2.8 ps. The banks went to the
       root net and came out 24.5 ps ahead of the accumulators after
       extraction (the estimate read 24.7 ps), pulling the mean insertion
       at FF from about 164 to 154 ps. 1,087 hold cells: port 488, other
       376 (requantizer ends 54), lanes 119, scan 89, SRAM 15. The lanes'
       cells were the weight row's 256 registers, 10 ps ahead of the lane
       weights they load. WB led by 27.6 ps, F2 by 33.8 ps
   * - lp-2
     - Bank lead 10 ps, read at the end of the tree stage, where release
       1.4's banks had drifted 17 ps late from the level reading right
       after the tree; the weight row set 5 ps after its loads
     - 43.73 mW, setup SS +44.5 ps, hold +3.7 ps. Banks on a level-one net
       (leads 7.3 and 4.7 ps), the row on a leaf (-7.9 ps). 694 hold cells:
       port 378, other 209 (requantizer ends 4), scan 64, SRAM 43, lanes 0.
       H0, F2 and F3 led by 32.7, 27.3 and 32.2 ps. Taken in
   * - lp-3
     - A BUFx12f beside the root buffer on the ``clk`` input for the SRAM
       gates alone, aim 58 ps
     - Six gates took it (tree stage: F2 49.5 ps, F3 43.1 ps, WB 26.9 ps),
       but the final layout missed hold at FF by 2.5 ps, in shift mode from
       ``isp_in[115]`` to the crossing's first stage (-4.1 ps at sign-off),
       and the buffer shared its name with its net, which the sign-off's
       netlist reader refused. Not taken

The tree stage's estimate of a branch's lead held after extraction within
3 ps for the banks in lp-1 and lp-2, but not for the SRAM pins: H0 read
42.8 ps at the tree stage and 32.7 ps on the extracted layout, WB 4.3 ps and
37.0 ps.

Power
-----

By part, at TT on the sustained workload (run ``test=workload``), from the
sign-off power table of lp-2 against release 1.4's (signoff-18):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.4
     - Plan
     - Release 1.5
   * - SRAMs, Liberty (nine)
     - 27.33 mW
     - 4.52 mW
     - 4.36 mW
   * - SRAM term of the power table
     - 21.00 mW
     - 21.00 mW
     - 21.00 mW
   * - Clock network (clock report)
     - 3.68 mW
     - 3.7 mW
     - 3.62 mW
   * - Registers (sequential)
     - 8.39 mW
     - 8.4 mW
     - 8.39 mW
   * - Logic (combinational)
     - 6.34 mW
     - 6.3 mW
     - 6.36 mW
   * - Leakage, within the parts above
     - 1.22 mW
     -
     - 1.22 mW
   * - Total (limit 50 mW)
     - 66.74 mW
     - about 44 mW
     - 43.73 mW

By SRAM (Liberty, with leakage):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - SRAM
     - Release 1.4
     - Plan
     - Release 1.5
   * - H0, H1
     - 3.00 mW each
     - 0.30 mW each
     - 0.29 mW each
   * - AL
     - 3.00 mW
     - 0.18 mW
     - 0.18 mW
   * - WA
     - 3.09 mW
     - 1.87 mW
     - 1.85 mW
   * - WB
     - 3.22 mW
     - 1.15 mW
     - 1.03 mW
   * - F0 to F3
     - 3.00 mW each
     - 0.18 mW each
     - 0.18 mW each

The plan kept release 1.4's 0.22 mW of switching on WB's inputs; the layout
gives about 0.10 mW, a difference that was not traced. The nine gates take
0.011 mW.

Clock report
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - ``clk`` insertion, mean at SS and FF
     - 248.7, 149.6 ps
     - 264.6, 165.5 ps
     - 256.9, 155.9 ps
   * - ``lite_clk`` minus ``clk`` at SS
     - -1.7 ps
     - 4.1 ps
     - 9.4 ps
   * - Lane-array skew at SS
     - 15.3 ps
     - 36.3 ps
     - 26.2 ps
   * - Clock buffers ``clk``, ``lite_clk``; leaves of ``clk``
     - 576, 67; 475 leaves
     - 575, 59; 484 leaves
     - 610, 65; 496 leaves
   * - Clock power
     - 3.7 mW
     - 3.68 mW
     - 3.62 mW
   * - SRAM clock leads at FF
     - 32.3 to 53.7 ps
     - 32.8 to 55.6 ps
     - 27.3 to 66.9 ps
   * - Hold cells
     - 900
     - 1,701
     - 694

SRAM leads at FF, pin against the mean of the registers that drive it:
H0 32.7, H1 42.4, F0 43.4, F1 38.2, F2 27.3, F3 32.2, WA 66.9, WB 37.0 and
AL 44.4 ps. Every gate hangs on the root net but AL's, and the gate and the
pin's buffer add about 27 ps at FF to release 1.4's path, so H0, F2 and F3
stay under the 36 ps that hold with the fastest flop needs. Their inputs
meet hold with 43 hold cells in all (the SRAM class).

The tree's leaves move with the placement: 496 leaves here (clock report of
the final layout), 2.5% more than release 1.4's 484 (at its tree stage) and
within the plan's 10%, and the bank and row taps were
set on the tree as it stood. The flow repeats a layout
exactly at its thread count, so the release's tree is the one of its
committed inputs.

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - Port registers
     - 357
     - 428
     - 378
   * - Scan paths
     - 79
     - 72
     - 64
   * - SRAM inputs
     - 25
     - 86
     - 43
   * - Lanes
     - 0
     - 17
     - 0
   * - Other (requantizer ends 317, 1,382 and 4)
     - 438
     - 1,098
     - 209
   * - All
     - 900
     - 1,701
     - 694

Worst paths by class
--------------------

Sign-off slack by class (``scripts/slack_classes.py`` on lp-2's timing
tables), setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path class
     - Setup 1.4
     - Setup 1.5
     - Hold 1.4
     - Hold 1.5
   * - Requantizer
     - +43.4
     - +46.2
     - +3.9
     - +6.2
   * - Lane 8 x 8 multiply, into ``product_q``
     - +42.4
     - +44.5
     - +10.6
     - +13.0
   * - Quantizer
     - +43.3
     - +47.9
     - +6.3
     - +6.0
   * - Lane accumulate, into ``acc_q``
     - +48.8
     - +57.9
     - +8.3
     - +8.3
   * - Input ports into registers
     - +31.9
     - +67.8
     - +5.9
     - +5.9
   * - Drain
     - +155.3
     - +114.7
     - +10.8
     - +3.7

Release 1.4's worst setup path ran from ``vox_tready`` through its port
buffer and the drain's count increment (an OR, an AND and two full adders,
340 ps at SS) to ``u_core.u_drain.count_q[1]``. The port's budget is taken
after a reference register at the mean insertion, which the late banks had
pushed to 284.6 ps at SS, while the capture register, a port register built
ahead of the tree for hold, arrived at 234.7 ps: 50 ps of the period went to
that skew. In release 1.5 the banks no longer pull the mean up, and the path
has +67.8 ps. The worst setup path is now a lane multiply (+44.5 ps) and
the worst hold path a shift hop in the drain (+3.7 ps).

Spares
------

The spare check met the plan on the layout (822 spares in 44 islands, 6 on
``lite_clk``). Repair put a pair of inverters on the shift hops of two
``lite_clk`` spare flops, which the check now passes as it passes buffers; an
odd count still fails. Measured on this layout's cells
(``make lp-spare-reach``): the farthest logic 33.3 um from an island, 99%
within 23.4 um, the SRAM pins within 51.7 um (release 1.3's cells: 32.8,
23.3 and 51.7 um). ``lite_clk`` holds 179 of 9,811 registers (1.8%) and 6
of the 62 spare flops.

Against releases 1.3 and 1.4
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - Power at TT, sustained workload
     - 66.49 mW
     - 66.74 mW
     - 43.73 mW
   * - Setup at SS, hold (sign-off)
     - +42.1, +5.0 ps
     - +31.9, +3.9 ps
     - +44.5, +3.7 ps
   * - Port-register skew (sign-off)
     - 32.8 ps
     - 26.3 ps
     - 37.0 ps of 46.9
   * - Static IR drop, worst rail
     - 1.11%
     - 1.05%
     - 1.01%
   * - Hold cells
     - 900
     - 1,701
     - 694
   * - Synthesized cells, clock gates
     - 36,848, 118
     - 36,848, 118
     - 36,859, 127

Sign-off excerpts
-----------------

From release-7 (``signoff run signoff/vfe_lp.toml --release`` at 6d255ca)::

    PASS  power        4 of 4 items passed, 385 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    figures: ... power_mw=43.729 period_ns=0.9375 setup_slack_ns=0.044489 hold_slack_ns=0.003663 ...
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: frozen, antenna, levels, faults

From the clock report of signoff-19 (``make lp-clock-report``)::

    clock_report ff.sram.f2.offset_ps 27.3
    clock_report ff.sram.wa.offset_ps 66.9
    clock_report power.clock_mw 3.617
    clock_report hold.cells 694
    clock_report hold.port.cells 378
    clock_report hold.other.ends.u_core.u_mlp.u_requant 4

Layout
------

.. image:: layout_1_5.png

The nine SRAM gates are the magenta squares at the SRAM clock pins, the
spares white.

Not closed
----------

- H0, F2 and F3 lead their registers by 32.7, 27.3 and 32.2 ps at FF, under
  the 36 ps that hold with the fastest flop needs, after three attempts
  (lp-1, lp-2 and lp-3). The gate and the pin's buffer cost about 27 ps on
  release 1.4's path, and these gates already hang on the root net. Their
  inputs meet hold with 43 hold cells.
- The assertions and the SRAM gates' reason for staying open in shift rest
  on the bench's runs; no formal proof was made.
- The SRAM gates cost about 2.4 mW in scan shift, which no limit covers.
