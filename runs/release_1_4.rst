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
