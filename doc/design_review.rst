===========================
Euphrates-VFE design review
===========================

The plan was reviewed before design work began, from the requirements and the
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macros did not fit the die as drawn. H0, H1 and AL stacked over WB
       and WA above the crossing band made a west column of 160 um with halos
       in a 141 um core, and F0..F3 two over two needed 168 um.
     - Serious
     - H0, H1 and AL moved to the north band and F0..F3 into one row of four on
       the crossing band. The west column is 120 um.
     - Floorplan check (macros in the core, no overlap, halos, pin edges
       facing their logic) and the floorplan picture
   * - R2
     - Fewer than 32 lanes missed the throughput rule. At 28 lanes layer 1
       needs two passes and layer 2 three, 14 + 96 = 110 lane cycles against
       2,560 / 28 = 91. Every count from 24 to 31 gives 110, and WA would
       need 96 rows.
     - Serious
     - ``LANES`` is 32 and the RTL rejects other values. The planned size is
       corrected to the first synthesis instead.
     - Elaboration check of ``LANES``, and ``workload`` against the locked
       goals for lanes and cycles per point
   * - R3
     - The kit's SRAM models OR a write into the stored word, and WA and WB
       had no model. A stored feature byte 0x05 raised to the maximum 0x06 was
       stored as 0x07, and the drain's clearing write left all hash entries
       valid, so the next tile matched old keys.
     - Serious
     - A project model of each macro type (a write replaces the word, a read
       returns the old word, unknown output without ``ce_in``) in all RTL and
       netlist simulations
     - ``tiles`` (tiles sharing keys, a max-pool byte that is not a bit
       superset of the old one)
   * - R4
     - WB's single port was claimed twice at each point boundary. The next
       point's seven layer-1 rows (about cycles 83 to 89) fell where units 1
       and 2 needed their first pass-1 bias and scale rows (86 and 90).
     - Serious
     - A WB timetable modulo 80, with the pass-1 parameter rows read early
       into a four-row prefetch buffer (about 1,000 cells, now in the size
       estimate)
     - The assertion that no SRAM port is claimed twice in a cycle, on
       ``workload`` at one point per 80 cycles
   * - R5
     - A registered ``pt_tready`` with a skid buffer took a second point in
       the cycle after the first when ``pt_tvalid`` stayed high. That point
       waited 79 cycles and had a latency of 185 instead of 106.
     - Serious
     - Points are accepted only in the first cycle of a free-running 80-cycle
       slot, and there is no skid buffer for points.
     - ``workload`` with ``pt_tvalid`` always high and ``tiles`` with random
       gaps, each with equal minimum and maximum latency
   * - R6
     - The hash table was not cleared after reset or power-up. A key left by
       a tile cut short by ``rst_n`` matched in the next tile, so nothing was
       appended to AL and the slot map pointed at a voxel that did not exist.
     - Serious
     - Both hash banks are written to zero in 256 cycles after ``rst_n`` is
       released, with ``pt_tready`` low. The wrappers hold ``ce_in`` low in
       scan shift.
     - ``core_reset``, and the netlist runs from random SRAM contents
   * - R7
     - Gated register banks did not see their synchronous reset. With
       ``lite_rst_n`` low no write opened their clock gates, so the pitches and
       shifts kept random values and the first header copied unknowns into the
       core.
     - Serious
     - A clock gate in front of a register with a reset value is enabled by
       the load condition or by the reset.
     - The four-state simulation after reset, and ``lite_reset``
   * - R8
     - A ready input that only fed a flop broke AXI on the outputs. The block
       saw a ``vox_tready`` handshake a cycle late, so under a stall it sent a
       beat twice or lost one.
     - Serious
     - ``vox_tready``, ``csr_bready`` and ``csr_rready`` drive the load enable
       of their output slice in the same cycle, within the port budgets.
     - ``tiles`` with random back-pressure on ``vox_tready`` and ``window``
       with random back-pressure on ``csr_bready`` and ``csr_rready``, checked
       beat for beat against the model
   * - R9
     - A port was ready in the first cycle of its reset. ``pt_tready`` was
       cleared from the registered reset, so a beat offered as ``rst_n`` fell
       was accepted and lost.
     - Minor
     - The ready and valid flops of each port take their reset from the reset
       port itself.
     - The bench assertion that no handshake completes while the port's reset
       is in effect, in ``core_reset`` and ``lite_reset``
   * - R10
     - The AXI4-Lite budget used the core period, 0.9375 - 0.750 - 0.030 =
       0.1575 ns, where the lite clock gives 1.875 - 0.750 - 0.030 = 1.095 ns.
     - Minor
     - Port budgets use the period of the port's own clock.
     - The sign-off timing of the ``csr_*`` port delays against ``lite_clk``
   * - R11
     - The drain time ignored AL's single port. Four coordinates a beat need
       four AL reads, so 256 voxels take 256 cycles, not 64, and the drain
       about 1,793 cycles.
     - Minor
     - AL is read ahead while the drain waits for the last write. The
       read-ahead holds two beats, so the last beat of a full drain follows
       its header beat by 1,790 cycles, not the 1,700 first estimated, and
       the specification gives that figure.
     - ``patches``, which measures the drain of a full tile
   * - R12
     - SRAM input hold at FF was not budgeted. 50 ps of typical hold, plus 10%
       and 8 ps, needs about 63 ps, while a flop's clock-to-QN at FF is 27 to
       37 ps, so about 1,200 SRAM inputs would need hold cells.
     - Minor
     - The SRAM clock pins are tree sinks about 50 ps ahead of the registers
       that drive them, and remaining hold cells count in the utilization.
     - Hold at FF after the clock tree in sign-off, and the clock arrival
       report at the SRAM pins
   * - R13
     - About 40 broadcast and control clones made after the chains were
       stitched would be on no chain, or would unbalance a chain by up to 32
       flops.
     - Minor
     - The chains are stitched by location after the cloning stage.
     - The scan shift simulation through all chains, and the chain check


Second review
=============

A second review of the corrected plan found four more cases, which the
specification now settles.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plain key {z, y, x} sent compact patches to few home slots. An
       aligned 16 x 16 ground patch kept only 52 of its 256 voxels.
     - Serious
     - A bit permutation of the key before the reduction mod 511. An aligned
       16 x 16 ground or wall patch now takes 256 different home slots.
     - ``patches``
   * - S2
     - After a core reset in mid-tile, the rest of the tile from the sorter
       could hang the input or be taken as a false tile.
     - Serious
     - Beats that arrive with no tile open are accepted, discarded and counted
       until the next header.
     - ``core_reset``
   * - S3
     - A core reset during a weight access could leave the AXI4-Lite master
       waiting for a response.
     - Serious
     - A four-phase handshake, held until it is answered, and an abort with
       SLVERR when STATUS.ready falls during the access
     - ``window``
   * - S4
     - ``enable`` had no defined effect.
     - Minor
     - ``enable`` resets to 0 and holds headers off, and the idle status bit
       tells software when weights and configuration can change.
     - ``enable`` and ``lite_reset``

A hand-off review of the first signed-off layout (run signoff-3), its run
records and the verification document found five more cases. They were closed
at the frozen outline and RTL, and the block was signed off again.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 5,615 of the 46,920 placed cells were hold cells, 3,545 of them in
       front of scan inputs. The chains were stitched by location before the
       tree, so neighbours on a chain sat on different leaves. The data
       ports' input registers took two to three delay cells a bit, and the
       hold repair on global routes padded ends that already met hold.
     - Serious
     - Chains stitched again in the order of the clock leaves once the tree
       is built. Input registers of the data ports built 30 ps ahead of
       their tree. Hold repair on global routes without padding, and a
       scripted ECO that puts delay cells only in front of the ends that
       still meet hold by less than 6 ps.
     - Runs hold-1 to hold-6 and signoff-5, the scan shift simulation through
       all 17 chains and the clock report's hold-cell breakdown
   * - C2
     - The block's own M8 straps, 0.144 um wide and 0.126 um apart, and the
       M8 pads of the rail stacks drew 4,802 M8.S.6 markers, besides M8.W.2,
       M8.S.8 and V7.M8.AUX.2. The SoC's grid lands on M8 and M9 over the
       block.
     - Serious
     - Rail stacks end on M7 straps under the M9 straps, and the M8 straps
       are 1 um wide and 1 um apart.
     - Runs grid-3 and signoff-5 (DRC markers by rule, static IR drop)
   * - C3
     - The four-state reset check ran on the RTL only, and an RTL assertion
       failed at time 0 when a simulation started from all ones.
     - Minor
     - The same check on the synthesized and final netlists with the kit's
       cell models, seen to fail with a control register's reset cut. The
       RTL's assertions wait for the reset of their domain, which leaves the
       synthesized netlist byte for byte the same.
     - ``make checks`` in signoff-5, the negative case in ``make
       test-checks``, and the all-ones bench run in the verification document
   * - C4
     - Three mutants survived the bench (``phase_tail + 1``, the tile-count
       clock gate's reset term, the ``drain_done`` finish compare).
     - Minor
     - No input sequence tells any of the three from the design at the
       outputs, so each has a sequential proof of equivalence from reset.
       The equivalence checker gave no answer, and proofs with Yosys and ABC
       stand in, each seen to fail on bad inputs. The design and the draw are
       unchanged, so the sign-off command still counts the three as
       survivors.
     - ``make prove-mutants`` and ``make test-prove-mutants`` in CI, and the
       proof table in the verification document
   * - C5
     - The README and runs gave no clock-tree figures, so the SRAM lead, the
       ``lite_clk`` balance and the lane array's skew could not be checked
       against the plan.
     - Minor
     - A clock report on the final layout, run by ``make signoff``, with the
       required figures derived in the plan beside the measured ones
     - ``make clock-report`` in signoff-5

Release 1.1 review
==================

The release 1.1 ECO of the voxel hash, which changes the architecture of the
hash, was reviewed before its RTL was taken into the layout, from the
specification and the ECO plan alone. The plan then proposed the home slot
(x + 391 y + 66 z + 128) mod 511.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With x at weight 1, each row of a patch took 16 consecutive slots, and
       a second patch that met the first needed more than eight probes. A
       16 x 12 ground patch at x 100 to 115, y 200 to 211, z 5 with a 16 x 4
       wall on its edge (y 211, z 6 to 9) had 239 different home slots for
       256 voxels and lost 6 in raster order, 20.4 on average over random
       such tiles.
     - Serious
     - Every weight and the constant times 64, a rotation of every digit by
       six bits that adds no logic: (64 x + 496 y + 136 z + 16) mod 511. The
       rows of a patch then lie 64 slots apart.
     - ``make hash-count`` (wall on ground, patch with random voxels), and the
       weight search of ``scripts/hash_weights.py``
   * - E2
     - The interface's south engine computed the home slot with release
       1.0's bit permutation, so an engine built for release 1.0 finds almost
       no voxel of a release 1.1 tile. The ECO plan said that a consumer sees
       no difference.
     - Serious
     - The interface gives the release 1.1 home slot, and the integration
       notes say that the engine's lookup must change with the block.
     - The patched interface and the integration notes
   * - E3
     - The claim of no shared home slot holds for the 8 x 8 x 4 box with z
       short only. A box 8 in x, 4 in y and 8 in z shares 26 home slots (with
       the first weights it lost 20 voxels in raster order).
     - Minor
     - The specification names the orientation. With the weights of E1 the
       other two orientations share 26 and 9 home slots but lose no voxel.
     - The ``boxes`` run of the patched testbench (all three orientations)
       and ``make hash-count``
   * - E4
     - The specification's example gave the plain digit sum (1,022), which the
       register never holds. The plain sum of the five digits reaches 2,129
       and does not fit 11 bits, and the register's value depends on how the
       digits are grouped.
     - Minor
     - The specification names the grouping of the carry-save levels, gives
       the bound 1,533 of the register, and gives its examples as register
       values.
     - ``make check-home``, which compares the home register with the model
       for all 2^25 keys, in CI
   * - E5
     - The ECO plan said that a register added in cycle 6 would add a cycle to
       the point latency. The hash answer is used first in cycle 39, so the
       latency would stay 106, and the real cost is a new flop on the frozen
       clock tree and chains.
     - Minor
     - The ECO plan says so. No register is added.
     - Latency 106 on the patched bench, and the ECO's frozen clock tree
   * - E6
     - The voxel registers' outputs go from 25 to 40 loads, and the key
       comparison and the insertion word on the same nets are held by the
       ECO, so the paths from ``u_quant.voxel_*`` could lose slack that the
       repair of the new cone does not see.
     - Minor
     - The ECO's nets from the voxel registers may be buffered by its repair,
       and the ECO reports the worst paths from those registers before and
       after. The sign-off timing covers every path.
     - The ECO's run record and its sign-off timing
   * - E7
     - The ECO's equivalence check compares the layout with the netlist the
       cone was copied from, so a fault of that synthesis would not be seen.
     - Minor
     - The ECO's sign-off configuration also compares the layout with the
       patched RTL (its rtl check), and the patched testbench runs on both
       netlists.
     - The ECO's sign-off run
   * - E8
     - The ECO plan cited a derivation of the weights and counts by shape
       that the specification did not yet hold.
     - Minor
     - The specification's section Home slot of release 1.1 gives both.
     - The specification
   * - E9
     - Test patterns made for release 1.0 capture the old digit sum into
       ``digit_sum_q``, so they fail on release 1.1.
     - Minor
     - The project has no pattern set. The integration notes say that
       patterns must be made on the release 1.1 netlist.
     - The integration notes

Release 1.2 review
==================

The plan of the 1.2 GHz grade (*Euphrates-VFE specification*, section Speed
grade of release 1.2) was reviewed after the first placement of the grade and
before its sign-off runs, from the specification, the interface, the schedule
and the grade's limits alone. The review looked for faults in the budgets at
the new period: ports, SRAM access, hold at FF with faster cells, skew across
the lane array, and power.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan let repair choose SLVT on any cone and also claimed that the
       flops and the tree stay LVT. The SRAM input floor (a lead of at least
       36 ps at FF) and the scan hops without hold cells rest on the LVT
       clock-to-QN of 27 ps at FF, so an SLVT flop could break hold there.
     - Serious
     - Repair may choose no flop, latch or clock gate, so these stay as
       synthesis and the scan swap made them, all LVT, and the tree takes LVT
       buffers only. The plan now says that
       data cones alone are open to SLVT. The own Vt check fails on any flop,
       latch or clock gate that is not LVT, and a damaged layout with one
       SLVT flop is seen to fail it.
     - ``make checks`` (Vt) on the grade's layout and its negative case in
       ``make test-checks``, the SRAM leads of the clock report at FF
   * - G2
     - Setup closure was argued from slack with ideal clocks. The 15 to 30 ps
       taken off for the tree and routing had no source, the lane loop's
       +42.4 ps had to cover the skew across the lane array, and ideal clocks
       hide the early clock at the clock gates and the 30 ps lead of the port
       registers. The RTL is fixed, so no stage can be added.
     - Serious
     - The plan gives the slack by class after the tree, after routing and at
       sign-off from the grade's own runs, and the lane-array spread from its
       clock report. The grade met the clock with implementation alone, so
       no fallback was needed.
     - Sign-off timing of the grade at SS, TT and FF, ``make clock-report``
   * - G3
     - The sign-off power adds the locked SRAM assumption of 21 mW to the
       SRAMs' own Liberty power, and that assumption does not scale with the
       clock. The check would report about 72 mW where the plan's scaled
       estimate is 74.7 mW, hiding half the 5 mW margin.
     - Serious
     - The plan splits the power into the part that scales with the clock and
       the locked 21 mW, and the run record gives the sign-off figure and the
       figure with the assumed SRAM term scaled by 1.2 / 1.0667 (+2.6 mW),
       both against 80 mW.
     - Sign-off power check of the grade, and the grade's run record
   * - G4
     - The 48.3 mW of SRAM power had no source, and the 7% margin for faster
       cells had no leakage estimate.
     - Minor
     - The plan says that the 48.3 mW is 27.3 mW of the SRAMs' Liberty power
       and the locked 21 mW, and gives the grade's leakage apart.
     - Sign-off power check of the grade
   * - G5
     - The 1.24% IR drop had no source, and only VDD was given.
     - Minor
     - The plan names release 1.1's run and gives both rails for both
       releases.
     - Sign-off IR check of the grade
   * - G6
     - The plan gave one window of 41.7 ps for the port registers. For the
       ``csr_*`` registers on ``lite_clk`` 5% of the period is 83.3 ps, and no
       figure of the plan checked the window.
     - Minor
     - The plan gives both windows and names the sign-off clocks check and
       its port-skew figure, which measures the port registers against the
       mean at every corner.
     - Sign-off clocks check of the grade (``port_skew_ns``)
   * - G7
     - ``vox_tready`` has 385 ps to reach its registers, which carry the 30 ps
       port lead, and the slice it enables is loaded by the drain.
     - Minor
     - The plan lists ``vox_tready`` among the port paths with its slack from
       the grade's sign-off timing.
     - Sign-off timing of the grade at SS
   * - G8
     - The port table gave the scan ports half a period, but in shift they
       have 40% of 10 ns outside, and ``scan_en`` is held at 0 in func.
     - Minor
     - The table gives the resets alone, and the text gives the scan ports
       and ``scan_en`` by mode.
     - Sign-off sdc and constrained checks
   * - G9
     - The grade's stage budget took 61 ps of clock-to-QN and 29 ps of setup,
       the 1.0667 GHz budget 60 and 25 ps, for the same flops.
     - Minor
     - The grade's plan takes both from the grade's placed path report
       (61.0 and 28.9 ps for SDFHx1 at SS) and says that the older budget's
       25 ps is low by about 4 ps.
     - The specification
   * - G10
     - The SRAM lead at SS was given as 60 to 110 ps, below figures that the
       1.0667 GHz grade measured, and the SRAM input paths had no slack.
     - Minor
     - The plan takes the leads at SS and FF from the grade's clock report and
       gives the slack of the paths into and out of the SRAMs from its
       sign-off timing.
     - ``make clock-report`` and sign-off timing of the grade
   * - G11
     - Paths between ``clk`` and ``lite_clk`` lose 104 ps of budget at the new
       period and were not assessed, and the reason given for the
       ``lite_clk`` root delay was wrong.
     - Minor
     - The plan gives the gap between the two trees from the grade's clock
       report and corrects the reason: the gap adds to the skew of these
       paths at any period.
     - Sign-off timing of the grade, ``make clock-report``
   * - G12
     - The interface gave only the 1.0667 GHz budgets, and the specification
       only 13.3 M points/s and 99.4 ns.
     - Minor
     - The interface has a table of the grade's budgets, and the plan gives
       15.0 M points/s and 88.3 ns for the grade.
     - The specification and the interface
   * - G13
     - Several baselines were release 1.0's or had no source.
     - Minor
     - The plan names the release 1.1 runs behind each figure.
     - The specification

Release 1.3 review
==================

The plan of the compact outline (*Euphrates-VFE specification*, section
Compact outline of release 1.3) was reviewed before the first placement of
that outline, from the specification, the flow's settings and check scripts,
the sign-off configuration, the compact floorplan and power grid stages, and
release 1.1's built databases, logs and plan-1 timing tables. The review ran
no placement, routing or sign-off, so its predictions of placement and
routing were tested by the runs named in the last column. It did not read the
interface in detail and found no fault in the hold of the port registers, the
SRAM clock lead or the ``lite_clk`` root delay, which it did not analyse.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The compact settings held only the floorplan, so global placement
       would run at release 1.1's target density of 0.62. Release 1.1's
       movable cells need about 68% of the compact rows at the start of
       placement and 71% after repair, above that target.
     - Serious
     - ``flow/settings/compact/global_place.tcl`` sets 0.80 with its basis.
     - Global placement of run compact-1 (minimum feasible density 0.70,
       final overflow 0.097)
   * - R2
     - The plan relied on one spare load on each broadcast and lane-control
       clone, but only the 1.2 GHz grade's settings set it, and the denser
       placement makes a 17-load clone after routing more likely.
     - Serious
     - ``flow/settings/compact/clone.tcl`` sets ``spare_loads`` to 1.
     - The fanout check of ``make compact-signoff`` on the routed layout
   * - R3
     - With the hash row against the weight keep-out (H0 at 46.87 um), WB's
       pin edge faces H0's halo above 82.24 um with no rows between. About
       384 of WB's wires (119 read-data bits, the 256 write-data inputs,
       address and controls) would take about 62% of the keep-out's vertical
       tracks on top of the read-data fan-out, and the 547 um2 of weight-port
       and requantizer logic that release 1.1 placed in front of those pins
       would have no rows.
     - Serious
     - The hash row starts at 55.0 um, which leaves 8.1 um of rows between
       the keep-out and H0, and still ends 2 um short of F0's halo.
       The floorplan check now looks for another macro within the keep-out
       plus two halos in front of the weights' pins.
     - ``make check`` on the compact floorplan, the hash-row case of
       ``make check-test``, the congestion map of run compact-1 at global
       route, and the into-SRAM and weight-port classes at sign-off
   * - R4
     - The density was budgeted as a mean. Sorted into the compact regions,
       release 1.1's cells need 90% of the lane array's rows and 91% of the
       north's, so about 600 um2 must spill into the crossing band, which
       rises from 43% to about 58%, around the crossing wires and the east
       end that was tightest in release 1.1. The quantizer, requantizer and
       input-port classes are the most exposed.
     - Serious
     - The plan states the demand of each region against its rows and names
       the band as a hot spot. Floorplans B and C, which add rows, follow if
       A fails at global route.
     - Global route of run compact-1 (overflow, congestion map), setup by
       class at sign-off
   * - R5
     - The lane array was measured to F0's channel, but F0 has no neighbour
       on its west side, so its rows run to F0's halo (3,328 um2, not
       2,990), and the north-east strip has 1,577 um2 of rows, not 1,677.
     - Minor
     - Corrected in the plan.
     - The specification
   * - R6
     - The IR estimate used the die-area ratio. The current density rises by
       38% over the area outside the SRAMs and by 1.5 to 1.7 times in the
       lane array, where release 1.1 dropped 5.5 and 4.9 mV. The
       configuration's comment gave the bump columns as 50 um apart (48.6).
     - Minor
     - The plan bases the estimate on the lane array and the corners, and
       the comment is corrected.
     - The IR check of the compact sign-off run
   * - R7
     - Pin counts included the supply pins (267, 79 and 75 signal pins),
       release 1.1's hash row ends at 107.8 um, the layers below M5 scale
       with the area outside the SRAMs (0.72, so about 43% on M4), and
       floorplan B gains 730 to 910 um2 of rows, not 1,344.
     - Minor
     - Corrected in the plan.
     - The specification
   * - R8
     - The slack table left out the weight port, output ports, lane
       operands, hash, active-site list, max-pool and other classes, and gave
       the setup count of input ports for hold.
     - Minor
     - The table lists every class with the counts of each check.
     - ``scripts/slack_classes.py`` on the compact sign-off run
   * - R9
     - The floorplan check passed the first compact floorplan, because it
       looked only 4 um in front of each macro, inside the weight keep-out.
     - Minor
     - As for R3, with a negative case.
     - ``make check-test``

Release 1.4 review
==================

The spare plan of release 1.4 (*Euphrates-VFE specification*, section Spare
cells of release 1.4) was reviewed from the plan section, the spare stage,
the island generator and the spare check, the scan and clock tree stages,
release 1.3's routed database, global-route guides and logs, and the
sign-off command's description of the frozen check. The release asked for the
review before the first placement. It started after the trial placements
spare-1 and spare-2 had been made, and it read spare-2's placement outputs;
no finding was known to those trials. The review ran no layout stage and no
sign-off. It did not review the interface patch, the integration notes, the
clone and floorplan settings, timing, or Liberty power beyond the flops'
clock pins, and its WB tap analysis was not finished.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Release 1.4 had no sign-off configuration, and release 1.4.1's had no
       ``[frozen]`` section, so nothing held the pins, placement, tree and
       base layers of the metal fix.
     - Serious
     - ``signoff/vfe_spare.toml`` with release 1.3's pins under
       ``[[rebuilt]]``, and ``[frozen]`` in ``signoff/vfe_metal.toml``
       keeping ports, pins, pin order, outline, clock tree, placement and
       base layers, V0 and below.
     - Sign-off runs of both configurations; the frozen probe of the first
       ECO (figures all zero, 19 nets rerouted)
   * - S2
     - The ECO stages of the flow remove and re-place fill, resize, insert
       hold cells and legalize, which the base layers forbid, and no
       metal-only stage was named.
     - Serious
     - ``flow/drops_eco.tcl`` connects spares alone, routes only the nets
       whose pins changed, and stops if any cell was added, removed, moved
       or resized.
     - The stage's own count and the frozen check of ``vfe_metal``
   * - S3
     - The band's hot spot was two hand-set stretches; release 1.3's guides
       put 10% or more of the gcells over capacity elsewhere in the band, and
       four islands sat on hot spots of their own.
     - Minor
     - The generator takes the hot spot from release 1.3's usage grid (every
       10 um stretch with more than 10% of its gcells over capacity) and keeps
       each island's centre where at most 10% within 3 um are.
     - ``make spare-plan`` (hot stretches 1.6 to 11.6, 51.6 to 111.6, 121.6
       to 151.6 and from 171.6 um)
   * - S4
     - 297 registers lay more than 30 um from an island, most in the band's
       middle (requantizer and crossing), and SRAM input pins up to 55 um.
     - Serious
     - 16 small islands (hold and setup buffers, inverters, NAND2, NOR2,
       AOI21) where the main islands leave logic beyond 25 um; reach over
       all logic cells and SRAM signal pins reported.
     - ``make spare-plan``: 99% of 40,921 cells within 23.3 um, farthest
       32.8 um, SRAM pins within 51.7 um; the spare check
   * - S5
     - Every spare flop was on ``clk``, so a control bit of the
       ``lite_clk`` registers could not be added in metal.
     - Serious
     - One ``lite_clk`` flop in each main island of the north (6), on the
       ``lite_clk`` root before the tree and stitched into chain 16.
     - The spare check (clock of each spare flop traced to its port)
   * - S6
     - The power estimate took only the spares' own cost. Re-placement and a
       new tree move sign-off power by more than the 0.51 mW left.
     - Serious
     - Power is judged by the spare build's sign-off run.
     - Sign-off try spare-try1 failed power (67.62 mW: clock power 4.61 mW
       against release 1.3's 3.7 mW, 601 leaves against 475); spare-try2 on
       the revised plan's layout passed (66.74 mW, clock power 3.68 mW)
   * - S7
     - The generator skipped every component written with ``+ SOURCE``
       (5,088 cells, most hold and repair buffers).
     - Minor
     - The pattern takes the field.
     - ``make spare-plan`` counts 40,921 logic cells
   * - S8
     - The plan took release 1.1's cell area, rows of 9,647 um2, and called
       SDFHx1 the type of every register (19 are SDFHx2).
     - Minor
     - Corrected from release 1.3's DEF.
     - The specification
   * - S9
     - The check failed a spare flop whose output reaches the next scan input
       through a hold buffer, and accepted one that fed several scan inputs.
     - Minor
     - The check follows buffers on the shift path and requires exactly one
       scan input.
     - ``make test-spare-check`` (case ``chain``)
   * - S10
     - The check took any net named ``clk*`` as the flop's clock, did not
       tell TIELO from TIEHI or count tie loads, and did not compare used
       spares with the base.
     - Minor
     - The clock is traced to its port, inputs must be tied low by a tie of
       the same island with at most 16 loads, and ``--base`` compares the
       used spares' places.
     - ``make test-spare-check`` (cases ``clock``, ``tie``, ``moved``)
   * - S11
     - Nothing held the spares through repair, tree and routing stages.
     - Minor
     - The spare gates, ties and tie nets are don't-touch from the spare
       stage on; the flops stay free for the tree and the chains.
     - The spare check on the final layout
   * - S12
     - A spare flop at the end of a chain shares its output with the scan
       port, which needs a port buffer that a metal fix could not add.
     - Minor
     - Stitching never ends a chain with a spare flop.
     - The spare check (a spare flop that drives a scan output fails)
   * - S13
     - The base has 192 registers named ``u_core.u_mlp.u_weights.spare_q``,
       which a pattern ``*spare*`` would take.
     - Minor
     - Queries match the prefix ``spare_`` at the start of a name only.
     - The spare check's counts
   * - S14
     - The equivalence check might take the spare flops, which have no
       twin in the synthesized netlist, as undecided points.
     - Minor
     - None needed.
     - ``equiv`` and ``rtl`` passed in spare-try1, spare-try2 and
       metal-try1
   * - S15
     - WB's clock tap was not in the plan, and release 1.3's WB hung on a
       leaf net shared with the requantizer's gates.
     - Minor
     - None in the flow: the tree stage put WB's clock buffer on the root
       net in release 1.4.
     - The clock report on spare-try2's layout: WB leads its registers by
       55.6 ps at FF (F2, at 32.8 ps, is now the shortest)

Release 1.5 review
==================

The low-power plan of release 1.5 (*Euphrates-VFE specification*, section
Low-power revision of release 1.5) was reviewed at commit eb0b42e, from
21:28 UTC on 2026-12-22, before the first synthesis and placement of the
change. The review read the plan section and the sections it leans on, the
gating patch and the patched RTL, the clock-gate and SRAM models, the tree
stage and its settings (the committed ones and the working copy with the
SRAM gates and bank taps), the configuration and limits, release 1.4's run
record, and the kit's Liberty of the gate and the macros. It ran the
workload testbench once on the patched RTL to count the enables. It ran no
synthesis, layout, equivalence or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The gate took the SRAM clock buffer's place and drove the macro's
       25 fF clock pin alone: about 66 ps at FF and 145 ps at SS, with a
       slew at SS over the macro's 227 ps limit on all nine SRAMs, and 220
       to 235 ps of enable setup lost at SS.
     - Serious
     - The tree stage keeps the BUFx4 at the pin edge and puts the gate two
       rows beside it, driving it alone.
     - Runs lp-1 and lp-2: electrical and slack passed, SRAM leads in the
       clock report
   * - L2
     - Nothing enforced the 36 ps SRAM lead or the limit of 900 hold cells.
     - Serious
     - The tree stage reports every lead under 36 ps; the run record gives
       each lead and the hold cells by class against both figures.
     - Run lp-2's tree stage and clock report: H0, F2 and F3 at 32.7, 27.3
       and 32.2 ps at FF, listed as not closed in the run record; 694 hold
       cells
   * - L3
     - The hold classes of release 1.3 add to 900 only with the port class
       back at 357, which the plan did not address.
     - Serious
     - Budget by class in the plan (section Hold cells).
     - Run lp-2's clock report: port 378, scan 64, SRAM 43, lanes 0,
       other 209
   * - L4
     - Aimed at the loaders' mean less 10 ps, the banks move about 27 ps,
       not "up to 10 ps"; setup from lanes 22 to 31 and hold from the banks
       into ``sum_q`` lose that much, and means are not what hold repair
       sees. The loaders' arrival was taken once before the tap loop.
     - Serious
     - The plan gives the move and its two costs, and the aim is set on the
       tree stage's estimate, which put the banks level in release 1.4
       while the extracted tree put them 15 ps late.
     - Run lp-1: aimed at 25 ps the banks came out 24.5 ps early and the
       port class grew; run lp-2 (10 ps, read at the end of the stage): 4
       requantizer hold ends, requantizer setup +46.2 ps and hold +6.2 ps
   * - L5
     - The assertions that the plan cites were not in the reviewed commit,
       and behind the gate a late use of read data passes the bench.
     - Serious
     - ``eco/release_1_5/checks_rtl.patch`` with the damaged copies in
       ``tests/lp``, committed before the first layout.
     - ``make test-lp-checks``: both copies fail at their assertion
   * - L6
     - The enables of WA and WB also come from ``lite_clk`` registers
       (``win_we``, ``win_mem``), which the plan did not name.
     - Minor
     - Named in the plan; timed as paths of the related clocks.
     - Run lp-2: slack passed in both modes
   * - L7
     - WB's expected power was 1.02 mW, where the plan's method gives
       1.15 mW.
     - Minor
     - Corrected.
     - None needed
   * - L8
     - The review counted 1,981 and 1,976 enables at H0 and H1 against the
       plan's 1,978 and 1,979, and the access lists left out the drain's
       slot-map and coordinate reads and the pool's read of old features.
     - Minor
     - The plan's counts are those of the project's simulator on the same
       run; the shares are unchanged.
     - None needed
   * - L9
     - The configuration allowed a latency up to 110, where the function is
       106 for every point.
     - Minor
     - ``bench_max_latency_max`` at most 106 and ``bench_min_latency_min``
       at least 106.
     - The sign-off goals of ``vfe_lp``
   * - L10
     - The reason for open SRAM gates in scan shift was weak: ``ce_in`` is
       low in shift, so the open gate gains nothing and costs about 2.4 mW.
     - Minor
     - The plan gives the reason and the cost; the gates stay on
       ``scan_en``.
     - The scan shift simulation through all 17 chains
