Release 1.3
===========

Release 1.3 is release 1.1 in the smaller slot of the next SoC: release
1.1's patched RTL, function, clocks and port budgets, laid out again in a die
of 192.78 x 128.52 um (*Euphrates-VFE specification*, section Compact outline
of release 1.3). The flow starts from the netlist that the ECO's equivalence
reads (``build/eco/syn/vfe_top.v``, release 1.1's patched RTL synthesized at
0.9375 ns) and takes the settings of ``flow/settings/compact`` where they
differ from the stock ones. ``make signoff`` builds release 1.0, the
1.2 GHz grade and the compact layout side by side, runs the ECO of release
1.1, and signs all four off one after another.

.. image:: layout_1_3.png
   :alt: routed layout of release 1.3

The picture is the layout of run signoff-16. The weights stand at the west
edge on the crossing band, the hash row at the north between the weight
keep-out and the feature row, the four feature SRAMs at the east on the band,
and the input, quantizer and control registers in the strip north of the
feature row.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Command
     - Run
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` at bf943ff (layout of
       compact-4)
     - signoff-15
     - 47.1 min
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 633fa53
     - signoff-16
     - 46.2 min
   * - ``signoff run signoff/vfe_compact.toml -j 8 --release`` in that clone,
       at 1e8a829
     - release-4
     - 10.1 min
   * - ``make signoff`` at 1ba948b
     - signoff-17
     - 45.7 min

Each ran in a new clone with an empty build folder, inside the working area
so that the lock was compared too. signoff-15 signed off all four
configurations on the layout of trial compact-4, which later trials improved
on, and its recorded figures were not committed. signoff-16 gave these
verdicts::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Releases 1.0, 1.1 and 1.2 kept their recorded figures, and the compact
layout's figures were added to ``runs/signoff.csv`` (commit 1e8a829).
The compact layout was that of trial compact-22, the same DEF byte for byte,
and its committed views equal the built ones.

release-4 ran the compact configuration with the release bars on the same
build, after the commit of the recorded figures had been pulled into the
clone. It ended::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        15 of 15 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  gatesim      22 of 22 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. Release 1.3
is commit 1e8a829, which holds the compact layout's recorded figures.

signoff-17 ran ``make signoff`` on a new clone of 1ba948b, which differs from
633fa53 in documents, the recorded figures and the equivalence jobs of CI,
and compared every configuration's figures with ``runs/signoff.csv``::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Its compact layout was that of signoff-16 byte for byte, and every own check
passed again on the four layouts.

Attempts
--------

Each attempt ran the whole compact flow from the shared netlist to GDS,
about 75 s on eight threads, and was judged by the flow's slack, its global
route, the clock report and, from compact-4 on, the sign-off command's
power and slack checks (about 3 minutes). Figures are at SS for setup and at
FF for hold. The trials were run in the working tree before their settings
were committed, in a build folder of their own, and their own slack is the
flow's after the ECO stage unless marked as sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change
     - Result
   * - compact-1
     - Floorplan A of the plan, with the review's fixes: hash row from
       55.0 um, target density 0.80, one spare load a clone
     - Placement feasible from 0.70, overflow 0.097. Global route 943
       tracks over the adjusted capacity at first, 806 after repair (release
       1.1: 486 and 410), all on edges with free tracks; M4 at 43.5%.
       Routed with no violation. Flow +21.4 ps, hold +6.5 ps; the ECO stage
       took one delay buffer out of the ``lite_clk`` root (16.4 ps late to
       -1.3 ps). Sign-off try: every check passed but power (67.31 mW over
       the 67 mW goal) and record; setup +30.9 ps (lane multiply), hold
       +6.8 ps, IR 1.05% and 1.02%, clock power 4.42 mW
   * - compact-2
     - The ECO stage repairs setup to 35 ps (``eco_setup_margin``), since the
       lane multiply was 1.7 ps short of release 1.1's +32.6 ps
     - Flow +34.9 ps, 174 nets routed again by the ECO, no violation
   * - compact-3
     - The clock gates of each requantizer unit moved onto the net of the
       earliest one
     - Flow +35.7 ps, hold +1.0 ps after the final extraction. The sum to
       product paths kept 44.7 ps of launch over capture, because the skew
       lies below the gates. Not taken
   * - compact-4
     - compact-2 with the tree built from buffers no larger than BUFx12f
     - Clock buffers 669 and 86 (compact-1: 93 BUFx16f and 226 BUFx12f
       among 689 and 51). Sign-off 66.97 mW, clock 3.88 mW. Taken in
       (commit 40fef7f), signed off by signoff-15
   * - compact-5
     - Root cell BUFx12f in place of BUFx24
     - Insertion 282 ps, lane spread 31.7 ps, 67.10 mW. Not taken
   * - compact-6
     - 20 ps of useful skew in the tree builder
     - No change: the builder keeps its reserve inside the 30 ps skew limit.
       Not taken
   * - compact-7
     - Every gated branch's root cell resized from BUFx24 to BUFx12f after
       the tree
     - Flow +36.8 ps, hold +4.3 ps, lane spread 31.9 ps. Not taken
   * - compact-8
     - The same for the requantizer's gates only
     - Hold -2.3 ps at FF after the final extraction. Not taken
   * - compact-9
     - Power recovery after the ECO's setup repair
     - The repair took itself back (no area or power gained). Not taken
   * - compact-10
     - Leaf slew aim 50 ps
     - 844 clock buffers, lane spread 33.9 ps. Not taken
   * - compact-11, -12, -13
     - No hold repair after the tree; with the SRAM lead aim at 55 ps
       (-11) and the ECO margin at 27 ps (-13)
     - -11: WB's lead 19.3 ps at the tree. -12: 658 hold cells, hold
       +4.1 ps, 67.03 mW (sign-off). -13: 67.03 mW. Not taken
   * - compact-14
     - Target density 0.75
     - 977 leaf buffers, clock 5.37 mW, 68.40 mW (sign-off). Not taken
   * - compact-15, -16, -18
     - Target density 0.88, 0.93 and 0.90
     - 0.88: 66.68 mW, hold +5.9 ps. 0.93: 66.55 mW, hold +4.8 ps, 950
       tracks over after repair. 0.90: 66.48 mW, setup +41.5 ps, hold
       +5.4 ps (sign-off), 475 leaf buffers. 0.90 taken in (commit e53a645)
   * - compact-17
     - 0.88 with the stock buffer list
     - 67.10 mW. Not taken
   * - compact-18 try
     - Whole sign-off run of compact-18
     - Failed electrical: the tree stage's repair had taken out the only
       buffer behind ``vox_tready``. The ECO stage now buffers bare input
       ports again (commit 33bb130). With that, every check passed but
       record. The floorplan check failed chain 7, which the scan shift
       simulation shifted clean: its tracer stopped at a CKINVDCx16 on the
       way to ``scan_out[7]`` and now passes CKINV cells (commit 98b90c8).
       1,423 hold cells, 925 ends of them in the requantizer
   * - compact-19
     - 0.88 without hold repair after the tree
     - 66.80 mW, hold +4.5 ps. Not taken
   * - compact-20, -21
     - 0.90 without hold repair after the tree, with more tap tries for the
       SRAM leads (-20) and with the requantizer's gated roots resized (-21)
     - -20: 900 hold cells, the tries changed no final figure. -21: 978
       hold cells, setup +38.2 ps. Not taken
   * - compact-22
     - 0.90 without hold repair after the tree (``cts_hold_repair 0``)
     - 900 hold cells, sign-off setup +42.1 ps, hold +5.0 ps, 66.49 mW.
       Taken in (commit 633fa53), signed off by signoff-16

The floorplan stayed A throughout. It routed clean at its first attempt,
with timing met, so floorplans B and C of the plan were not tried. The
density trials show what set the clock tree's size: at a lower target
density the placer spreads the registers and the tree builder cuts them
into more, smaller leaves (977 leaf buffers at 0.75, 574 at 0.80, 475 at
0.90), and the clock power follows.

Global route and congestion
---------------------------

The accepted global route (compact-22) after repair::

    Layer   Resource   Demand    Usage
    M2        336890    82782   24.57%
    M3        473490   154594   32.65%
    M4        376921   158426   42.03%
    M5        537224   119844   22.31%
    M6        412838   128632   31.16%
    M7        406097    90250   22.22%
    712 gcell edges exceed the adjusted capacity by 893 tracks; all have free tracks.

M4 came to 42%, near the plan's 43%. Release 1.1 used 24.6% overall and
34.6% on M4. The picture is the demand of the router's guides against each
gcell's tracks less the 25% that the router keeps free, the worst layer of
each gcell (``make compact-congestion-map``, written by
``scripts/congestion_map.py`` and copied to ``runs/congestion_1_3.png``):
blue under 50%, green to 70%, yellow to 85%, orange to 100%, red beyond,
SRAM outlines white.

.. image:: congestion_1_3.png
   :alt: congestion map of the accepted global route

The hot spots are those that the plan and review named: the crossing band,
which holds the cells that the lane array and the north could not (M3 and
M4 up to 167% of the adjusted capacity at its middle and east end), the
weight keep-out and the column in front of WB, the feature channels and the
strip north of the feature row. 2.3% of the gcells exceed the adjusted
capacity on M4 and 1.9% on M3, within the tracks that the router keeps
free, and detailed routing left no violation.

Worst paths by class
--------------------

Sign-off slack by class (``scripts/slack_classes.py`` on the timing tables of
compact-22's sign-off slack run, which signoff-16 repeated), setup at SS and
hold at FF in ps, against release 1.1 (run plan-1):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path class
     - Setup 1.1
     - Setup 1.3
     - Hold 1.1
     - Hold 1.3
   * - Requantizer
     - +32.6
     - +43.1
     - +5.9
     - +5.0
   * - Lane 8 x 8 multiply, into ``product_q``
     - +33.7
     - +42.1
     - +12.7
     - +15.0
   * - Quantizer
     - +33.6
     - +43.0
     - +9.7
     - +5.6
   * - Lane accumulate, into ``acc_q``
     - +39.4
     - +51.1
     - +9.7
     - +9.5
   * - Input ports into registers
     - +42.6
     - +45.4
     - +5.3
     - +7.4
   * - Hash digit sum, into ``digit_sum_q``
     - +100.2
     - +84.3
     - +16.7
     - +17.8
   * - Drain
     - +98.8
     - +130.1
     - +7.4
     - +8.3
   * - Weight port
     - +160.0
     - +131.9
     - +10.5
     - +6.4
   * - Max-pool
     - +202.5
     - +141.5
     - +9.9
     - +6.3
   * - ``isp_in`` into the crossing's first stage
     - +125.9
     - +171.4
     - +5.0
     - +5.6
   * - Crossing, first to second stage
     - +434.6
     - +378.7
     - +72.1
     - +78.2
   * - Into SRAM inputs
     - +188.0
     - +175.2
     - +16.5
     - +17.8
   * - Between ``lite_clk`` and ``clk``
     - +208.4
     - +165.9
     - +25.5
     - +25.6
   * - SRAM reads into registers
     - +465.1
     - +653.6
     - +106.4
     - +121.9

The ten worst setup paths at SS in the clock report are the requantizer's
sum to product stages and the lane multiplies, at +34.8 to +36.7 ps by the
flow's extraction. The requantizer's launch clock, behind the sum stage's
gate, arrives 38.6 to 50.4 ps after the capture clock behind the product
stage's gate, of which 21.3 to 22.9 ps are given back as common path; the
lane multiplies lose 39.6 to 43.5 ps with 8.7 to 31.9 ps given back. The
ECO stage's setup repair to 35 ps covers that skew. Three ways of balancing
the requantizer's gated branches were tried (compact-3, -8 and -21) and none
gave a better layout, so the skew stands, and its cost is listed under Not
closed.

Release 1.1 and release 1.3
---------------------------

Release 1.1's figures are those of signoff-8, its clock report (the ECO
kept release 1.0's tree) and plan-1; release 1.3's those of signoff-16 and
``make clock-report`` on its layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Die
     - 213.03 x 142.02 um, 30,254.5 um2
     - 192.78 x 128.52 um, 24,776.1 um2
   * - Utilization at start (floorplan), routed (sign-off)
     - 53.15%, 57.4%
     - 65.06%, 70.3%
   * - Synthesized cells, placed cells
     - 36,848, 42,274
     - 36,848 (the same netlist), 41,633
   * - Standard-cell area
     - 6,948.7 um2
     - 6,941.2 um2
   * - Wire length
     - 451,257 um
     - 411,837 um
   * - Clock buffers (``clk``, ``lite_clk``), leaves
     - 531 and 37, 457 and 32
     - 576 and 67, 444 and 28
   * - ``clk`` insertion mean, SS / FF
     - 246.3 / 149.0 ps
     - 248.7 / 149.6 ps
   * - ``lite_clk`` minus ``clk``, SS
     - 8.0 ps
     - -1.7 ps
   * - Skew across the lane array, SS
     - 25.1 ps
     - 15.3 ps
   * - Clock skew, latency, slew (sign-off)
     - 52.8 ps, 255.6 ps, 35.4 ps
     - 48.6 ps, 247.4 ps, 36.9 ps
   * - SRAM clock leads at FF
     - 38.9 to 57.8 ps
     - 32.3 to 53.7 ps
   * - Hold cells (clock report)
     - 799
     - 900
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.6 / +157.1 / +215.7
     - +42.1 / +161.5 / +224.7
   * - Setup slack, shift, SS / TT / FF (ps)
     - +5,573.8 / +5,688.4 / +5,747.0
     - +5,576.7 / +5,692.8 / +5,756.0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +18.9 / +13.4 / +5.0
     - +18.3 / +10.2 / +5.0
   * - Port-register skew (sign-off)
     - 32.4 ps of 46.9
     - 32.8 ps of 46.9
   * - Power at TT, sustained workload
     - 66.4 mW (66.36)
     - 66.5 mW (66.49), goal at most 67
   * - Clock power, leakage at TT
     - 3.5 mW, 1.2 mW
     - 3.7 mW, 1.2 mW
   * - Static IR drop, VDD / VSS
     - 1.24% / 1.20%
     - 1.11% / 0.93%
   * - SLVT share (own check)
     - 4.6%
     - 4.3%, every flop, latch and clock gate LVT
   * - Broadcast and lane-control drivers, most loads
     - 117, 16
     - 116, 15
   * - DRC markers of the stock classes
     - 38,619
     - 38,352, none beyond the stock classes, none on M8

Release 1.1's clock buffers and leaves are those of release 1.0's tree
stage, which the ECO kept. Hold at FF, the corner that binds, keeps release
1.1's +5.0 ps (4.95 ps in release 1.1, 5.05 ps here); at SS it is 0.6 ps
less and at TT 3.2 ps less, with more than 10 ps at both.

Bench figures
-------------

``make bench-figures`` on the compact sign-off run::

    figure                 rtl   synth   final
    lanes                   32      32      32
    cycles_per_point        80      80      80
    latency_min            106     106     106
    latency_max            106     106     106
    crossing_latency         2       2       2

The patched bench's ``planes`` and ``boxes`` runs dropped no voxel
(``bench_shape_drops`` 0).

Own checks
----------

On the compact layout (signoff-16): the floorplan check passed at the
floorplan (fixed core, macros, the new keep-out case, pins on their edges
and layers) and on the final layout (chains traced from every scan input),
the pin order check kept release 1.1's order and layers on all four edges
(north 213, south 133, west 288, east 288), the scan shift simulation ran
through all 17 chains with ``scan_shift_mismatches 0``, the four-state reset
check gave ``xstate_unknown_samples 0`` on the patched RTL, the shared
synthesized netlist and the final netlist, the Vt check gave
``slvt_share_pct 4.3`` with all 9,867 flops, latches and clock gates LVT, and
the fanout check gave ``broadcast_max_loads 15`` over 116 drivers. The clock
report ran at both corners. The same checks passed on the layouts of
releases 1.0, 1.1 and 1.2 in the same run.

Not closed
----------

- Hold cells: 900 against release 1.1's 799. 357 serve port registers, 79
  scan paths, 25 SRAM inputs and 438 other ends, 317 of those in the
  requantizer, whose gated branches arrive late at FF (see Worst paths by
  class). The trials that moved or resized those branches (compact-3, -8,
  -21) did not lower the count without giving up setup or hold margin.
- The requantizer's sum to product paths pay 38.6 to 50.4 ps of launch over
  capture clock at SS, 16 to 29 ps of it after the common-path credit. The
  ECO stage's setup repair covers it; the gated branches were not balanced.
- Power: 66.49 mW, 0.13 mW above release 1.1's 66.36 mW and within the
  67 mW goal. The clock tree takes 3.68 mW against 3.52 mW.
- SRAM clock leads at FF: WB's is 32.3 ps and F3's 38.1 ps, under the 42 to
  58 ps that the tree aims at, and WB's under the 36 ps that hold with the
  fastest flop needs. The tree stage found no tap nearer for WB's clock
  buffer. Its inputs meet hold at sign-off, with 25 hold cells at SRAM inputs
  (24 of them at H0, whose lead is 41.4 ps).
- Hold slack fell at SS from +18.9 to +18.3 ps and at TT from +13.4 to
  +10.2 ps. It kept release 1.1's margin at FF, the corner that binds.
- The congestion picture counts the router's guides against the tracks, an
  approximation of the router's own demand that leaves out the guides of one
  gcell.
- Floorplans B and C of the plan were not tried, since A routed clean with
  timing met.
- As in release 1.1: the SRAMs' timing, power and IR figures rest on their
  typical-only views and the limits' assumed 21 mW, the SRAMs are black boxes
  in DRC and LVS, the DRC deck checks a sample of windows, and the netlist
  simulations run at zero delay.
