Release 1.4 and 1.4.1
=====================

Release 1.4 is release 1.3's implementation with 822 spare cells, so that a
fix found after the base layers are made can be wired in metal. Release 1.4.1
is such a fix: STATUS bit 4, ``drops`` (*Euphrates-VFE interface*, section
Status, as patched by ``eco/release_1_4_1``), made on release 1.4's routed
database by the stage ``flow/drops_eco.tcl`` with five spares and no cell
added, removed, moved or resized. Both keep release 1.3's die, core, SRAM
places, pins and bumps. ``make spare-TARGET`` builds release 1.4 in
``build/spare`` (the compact settings, with the stage ``spare`` between the
clones and scan stitching), and ``make metal-signoff`` builds release 1.4.1
in ``build/metal``. The plan is the specification's section Spare cells of
release 1.4, and its review is the design review's section Release 1.4
review.

.. image:: layout_1_4.png
   :alt: routed layout of release 1.4.1 with the spares marked

The picture is release 1.4.1's layout (``make metal-layout-image``): every
spare in white, the five that the fix wired in magenta, in the strip north of
the feature row where the control registers and the drop events lie. The
layout of release 1.4 is the same but for the wires of 18 nets.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Command
     - Run
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 847c972
     - signoff-18
     - 82.8 min
   * - ``signoff run signoff/vfe_spare.toml -j 8 --release`` in that clone,
       at e8da294
     - release-5
     - 12.6 min
   * - ``signoff run signoff/vfe_metal.toml -j 8 --release`` in that clone,
       at e8da294
     - release-6
     - 12.9 min

signoff-18 ran in a new clone with an empty build folder, inside the working
area so that the lock was compared too, and gave these verdicts::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the six layouts, and the spare check printed
``spares: plan met`` on both new ones. Releases 1.0 to 1.3 kept their
recorded figures, and the new layouts' figures were added to
``runs/signoff.csv`` (commit e8da294). Its layouts of releases 1.4 and 1.4.1
are those of the trials spare-4 and metal-1, the same DEF byte for byte, and
the picture above is the same file. The figures below come from those
trials' sign-off tries (spare-try2 and metal-try1), which signoff-18
repeated.

release-5 and release-6 ran the two configurations with the release bars on
the same build, after the commit of the recorded figures had been pulled
into the clone::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        15 of 15 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 478 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vfe_spare: 30 passed; not applicable: frozen, antenna, levels, faults

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 128 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 623 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS vfe_metal: 31 passed; not applicable: antenna, levels, faults

Both reports mark the run as a release, with no check left out.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Trial
     - Change
     - Result
   * - first try
     - The spare stage as first written, 672 spares in 28 islands
     - Stopped by the stage's own check: the spare flops' scan inputs were
       open, so 56 endpoints were untimed. SI now takes the flop's own
       output until the chains are stitched, as the scan swap does.
   * - spare-1
     - The same, through placement
     - The spare check failed: repair gave most tied inputs a tie cell of
       its own (896 TIELO against 84 planned) and removed 28 of the islands'
       ties.
   * - spare-2
     - Spare gates, ties and tie nets don't-touch
     - Plan met at placement and on the routed layout. Sign-off try
       spare-try1: every check passed but power (67.62 mW over the 67 mW
       goal) and the record. The tree had 770 ``clk`` buffers and 601
       leaves against release 1.3's 576 and 475, and the clock took
       4.61 mW against 3.68 mW; 649 hold cells.
   * - review
     - The plan's review (cases S1 to S15), then the revised plan: hot
       stretches and island spots from release 1.3's usage grid, 16 small
       islands, 6 ``lite_clk`` flops, no spare at a chain's end, the check
       extended
     - 822 spares
   * - spare-3
     - The revised plan, placed twice
     - The check failed both times: first on islands whose cells spread over
       a hot stretch or out of their region and a ``lite_clk`` spare at the
       end of chain 16, then on one cell of a small island that legalization
       moved 1.6 um out of its region. Island centres now keep 2.5 um clear
       of every forbidden box and region edge, and stitching never ends a
       chain with a spare.
   * - spare-4
     - Taken in
     - Plan met at placement and on the routed layout; 575 ``clk`` buffers,
       484 leaves. Sign-off try spare-try2: every check passed but the
       record (no row yet), power 66.74 mW.

The tree builder clusters the sinks of a placement anew, and small moves of
the base cells give it other leaves: spare-2 and spare-4 differ by 126
leaves and by 0.9 mW of clock power on the same netlist and plan.

The plan and the placed spares
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Release 1.4 (spare-4)
   * - Spares, all types
     - 822 (2.0% of release 1.3's placed cells)
     - 822, every type at its count
   * - Spares by region (band_west, band_east, lanes, north_west, north)
     - 177, 150, 318, 34, 143
     - the same
   * - Farthest spare from its island's centre
     - at most 10 um
     - 3.3 um (mean 0.9 um)
   * - Spare flops in the chains
     - 56 on ``clk``, 6 on ``lite_clk``
     - chains 0 to 15 hold 9,632 flops, chain 16 179; no chain ends with a
       spare
   * - Spare area
     - 93.6 um2
     - 93.6 um2
   * - Logic within reach
     - 99% within 23.3 um, farthest 32.8 um
     - (release 1.3's cells, from the plan)

``make spare-check`` on the final layout printed ``spares: 822 cells, 0
used, 822 left, 44 islands, 6 lite_clk flops`` and ``spares: plan met``.

The metal fix
-------------

``scripts/drops_cone.py`` found the change's nets in release 1.4's routed
netlist by their truth tables::

    drops cone: tally clear with IDLE coded 1
    drops cone: net probe _12250_
    drops cone: net voxel _12259_
    drops cone: net valid5 _12240_
    drops cone: net in_range_n _09610_
    drops cone: net clear _12243_
    drops cone: net tally_clear _12372_
    drops cone: net select_n _12908_
    drops cone: pin rdata_gate _42992_ A _13020_

The events' true values already existed, so the fix took one flop and four
gates. From the ECO stage's report (``build/metal/late/reports/drops_eco.txt``)::

    used spare_23_AOI211x1_0 AOI211x1_ASAP7_75t_R 110.38 117.05 no_drop = ~(valid5 & ~in_range | probe | voxel)
    used spare_24_AOI211x1_0 AOI211x1_ASAP7_75t_R 131.92 118.94 next = ~(~drops & no_drop | clear | tally_clear)
    used spare_23_SDFHx1_0 SDFHx1_ASAP7_75t_L 110.56 118.39 drops, STATUS bit 4
    used spare_24_OAI21x1_0 OAI21x1_ASAP7_75t_R 131.71 118.12 term = ~((select_n | ~drops) & value_n)
    used spare_24_INVx1_1 INVx1_ASAP7_75t_R 131.73 117.58 value_n' = ~term
    drops eco: 18 nets routed again
    drops eco: 0 routing violations
    drops eco: 0 cells added, moved or resized, 0 removed

The 18 nets are the eight base nets that gained or lost a pin, the four new
nets, the flag's output and five tie nets that lost loads. 817 spares are
left: 87 INVx1, 26 AOI211x1, 27 OAI21x1, 55 SDFHx1 on ``clk`` and 6 on
``lite_clk``, and every other type at its full count.

The frozen check of ``signoff/vfe_metal.toml`` compares the final layout with
release 1.4's (sign-off try metal-try1)::

    PASS  frozen       8 of 8 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass placement: 0 changes
        pass base_layers: 0 changes
        pass layer/V0: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

The two DEFs differ in the wires of the stage's 18 nets alone. The base
layers are the cells and V0. A first probe of the check (on the ECO of
spare-2's layout) also froze M1 and V1 and failed on 16 new VIA12 cuts with
their M1 landings, because every cell pin is on M1 and a new connection lands
there; that probe counted 19 rerouted nets where the stage had routed 18, and
the 19th was not identified.

Worst paths by class
--------------------

Sign-off slack by class (``scripts/slack_classes.py`` on the timing tables of
spare-try2 and metal-try1), setup at SS and hold at FF in ps, against release
1.3 (signoff-16):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Path class
     - Setup 1.3
     - Setup 1.4
     - Setup 1.4.1
     - Hold 1.3
     - Hold 1.4
     - Hold 1.4.1
   * - Requantizer
     - +43.1
     - +43.4
     - +43.4
     - +5.0
     - +3.9
     - +4.0
   * - Lane 8 x 8 multiply, into ``product_q``
     - +42.1
     - +42.4
     - +42.4
     - +15.0
     - +10.6
     - +10.6
   * - Quantizer
     - +43.0
     - +43.3
     - +43.4
     - +5.6
     - +6.3
     - +6.3
   * - Lane accumulate, into ``acc_q``
     - +51.1
     - +48.8
     - +48.8
     - +9.5
     - +8.3
     - +8.3
   * - Input ports into registers
     - +45.4
     - +31.9
     - +32.0
     - +7.4
     - +5.9
     - +5.9
   * - Hash digit sum, into ``digit_sum_q``
     - +84.3
     - +71.6
     - +71.6
     - +17.8
     - +17.8
     - +17.8
   * - Drain
     - +130.1
     - +155.3
     - +155.2
     - +8.3
     - +10.8
     - +10.8
   * - Weight port
     - +131.9
     - +172.3
     - +172.3
     - +6.4
     - +7.2
     - +7.2
   * - Max-pool
     - +141.5
     - +189.3
     - +189.3
     - +6.3
     - +8.1
     - +8.1
   * - ``isp_in`` into the crossing's first stage
     - +171.4
     - +119.1
     - +119.1
     - +5.6
     - +5.1
     - +5.1
   * - Crossing, first to second stage
     - +378.7
     - +351.9
     - +351.9
     - +78.2
     - +87.4
     - +87.4
   * - Into SRAM inputs
     - +175.2
     - +190.1
     - +190.1
     - +17.8
     - +17.3
     - +17.3
   * - Between ``lite_clk`` and ``clk``
     - +165.9
     - +249.3
     - +249.3
     - +25.6
     - +13.4
     - +13.4
   * - SRAM reads into registers
     - +653.6
     - +674.1
     - +674.1
     - +121.9
     - +115.5
     - +115.5

The worst setup path of release 1.4 runs from the port ``vox_tready`` into the
drain's count (+31.9 ps), 13.5 ps less than release 1.3's worst port path.
The worst hold end at FF is a shift path from a spare flop's output to the
scan input of a requantizer register (+3.9 ps). The fix's paths, from the
drop events to the flag and from the flag to ``csr_rdata[4]``, are in the
requantizer's and the two clocks' classes and are not the worst of either.

Release 1.3 and releases 1.4 and 1.4.1
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (signoff-16)
     - Release 1.4 (spare-try2)
     - Release 1.4.1 (metal-try1)
   * - Placed cells, standard-cell area
     - 41,633, 6,941.2 um2
     - 43,046, 7,085.2 um2
     - the same
   * - Utilization at start (floorplan), routed
     - 65.06%, 70.3%
     - 65.06% and 0.39 points of spares, 70.9%
     - 70.9%
   * - Wire length
     - 411,837 um
     - 416,493 um
     - 416,640 um
   * - Clock buffers (``clk``, ``lite_clk``), leaves, at the tree stage
     - 576 and 67, 475 and 38
     - 575 and 59, 484 and 37
     - the same
   * - ``clk`` insertion mean, SS / FF
     - 248.7 / 149.6 ps
     - 264.5 / 165.5 ps
     - the same
   * - SRAM clock leads at FF
     - 32.3 to 53.7 ps (WB 32.3)
     - 32.8 to 55.7 ps (WB 55.6, F2 32.8)
     - the same
   * - Setup slack, func, SS / TT / FF
     - +42.1 / +161.5 / +224.7 ps
     - +31.9 / +151.6 / +213.6 ps
     - +32.0 / +151.7 / +213.7 ps
   * - Hold slack, SS / TT / FF
     - +18.3 / +10.2 / +5.0 ps
     - +22.2 / +13.3 / +3.9 ps
     - +22.2 / +13.3 / +4.0 ps
   * - Port-register skew (sign-off)
     - 32.8 ps of 46.9
     - 26.3 ps of 46.9
     - 26.3 ps of 46.9
   * - Power at TT, sustained workload, clock power
     - 66.49 mW, 3.68 mW
     - 66.74 mW, 3.68 mW
     - 66.74 mW, 3.68 mW
   * - Static IR drop, worst rail
     - 1.11%
     - 1.05%
     - 1.05%
   * - Hold cells (clock report)
     - 900
     - 1,701
     - 1,701
   * - SLVT share (own check)
     - 4.3%
     - 5.9%, every flop, latch and clock gate LVT
     - the same
   * - Broadcast drivers, most loads
     - 116, 15
     - 116, 15
     - the same
   * - DRC markers of the stock classes
     - 38,352
     - 38,558 in 14 stock rules on 52 windows, none of an M8 rule
     - 38,575

Hold cells by class, from the clock report of each layout (release 1.4.1
added none):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4
     - Release 1.4.1
   * - Port registers
     - 357
     - 428
     - 428
   * - Scan paths
     - 79
     - 72
     - 72
   * - SRAM inputs
     - 25 (24 at H0)
     - 86 (83 at F2, 3 at F3)
     - 86
   * - Lanes
     - 0
     - 17
     - 17
   * - Other (requantizer ends 317 in release 1.3, 1,382 in 1.4)
     - 438
     - 1,098
     - 1,098
   * - All
     - 900
     - 1,701
     - 1,701

The tree of release 1.4 clocks the requantizer's banks about 50 ps after the
lane accumulators that feed them at FF (launch 139 ps, capture 190 ps on the
worst ends), and hold repair padded 1,382 requantizer ends. The tree of spare-2's layout, with 601 leaves, had
649 hold cells but 0.9 mW more clock power; the one taken in meets the power
goal with 0.26 mW left.

WB's SRAM clock buffer is on the root net of ``clk`` in release 1.4, and WB
leads its registers by 55.6 ps at FF, above the 36 ps that hold with the
fastest flop needs (release 1.3: 32.3 ps on a leaf net). F2 now has the
shortest lead, 32.8 ps, and its inputs carry 83 of the 86 SRAM hold cells.

Own checks
----------

On release 1.4's layout: the floorplan check passed at the floorplan and on
the final layout, the pin order check kept release 1.1's order and layers
on all four edges, the scan shift simulation ran through all 17 chains
(9,811 flops, the 62 spare flops among them) with ``scan_shift_mismatches
0``, the four-state reset check gave ``xstate_unknown_samples 0`` on the
patched RTL, the shared synthesized netlist and the final netlist, the Vt check
gave ``slvt_share_pct 5.9`` with all 9,929 flops, latches and clock gates LVT,
the fanout check ``broadcast_max_loads 15``, and the spare check met the
plan. On release 1.4.1's layout the spare check with the fix's report
printed ``spares: 822 cells, 5 used, 817 left`` and ``spares: plan met``.

Not closed
----------

- Hold cells: 1,701 against release 1.3's 900, 1,382 of the ends in the
  requantizer, because the tree taken in clocks its banks late. No trial
  balanced the tree; the power goal is met.
- Hold slack at FF is +3.9 ps, 1.1 ps under release 1.3's, on a shift path
  from a spare flop; setup slack at SS is +31.9 ps, 10.2 ps under release
  1.3's, on the ``vox_tready`` port path.
- F2's clock pin leads its registers by 32.8 ps at FF, under the 36 ps that
  hold with the fastest flop needs; its inputs meet hold with 83 hold cells.
- The review of the spare plan started after trials spare-1 and spare-2 had
  been placed, not before the first placement.
- The spares' reach was measured on release 1.3's cells: 1% of them lie
  beyond 23.3 um of an island, the farthest 32.8 um in the band's east end,
  and the feature channels' middle pins 51.7 um away.
- Only 6 spare flops are on ``lite_clk``, all in the north.
- As in release 1.3: the SRAMs' timing, power and IR figures rest on their
  typical-only views and the limits' assumed 21 mW, the SRAMs are black boxes
  in DRC and LVS, the DRC deck checks a sample of windows, and the netlist
  simulations run at zero delay.
