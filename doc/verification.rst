============================
Euphrates-VFE verification
============================

The block is verified by a self-checking testbench of ``vfe_top`` against a
bit-exact reference model, both written from *Euphrates-VFE specification* and
*Euphrates-VFE interface*, and by the sign-off command's own checks on the RTL
and the netlists. The project adds a few short checks of its own for what the
sign-off command does not measure.

Reference model and testbench
=============================

The model (``model/vfe_model_pkg.sv``) computes the quantizer, the permuted key
and its home slot, the eight-probe window with both caps, the active-site list,
both MLP layers with the requantizer, the max-pool and the whole output stream
of a tile, and keeps the control registers and counters. The testbench
(``tb/``) drives the point stream, the AXI4-Lite port, the crossing bus and the
voxel stream sink, and compares every output beat with the model. It also
checks the AXI stall rules, that no handshake completes while the port's reset
is in effect, the slot pattern of ``pt_tready`` within a tile, the latency of
every written point, the crossing latency in every cycle, and the status bits
and counters whenever the core is settled.

The point latency is taken from the project's model of the feature macro, which
logs the time of every write. A point's latency is the number of ``clk``
periods from the edge of its handshake to the edge of its last feature write.

.. list-table::
   :header-rows: 1
   :widths: 14 70 10

   * - Run
     - Content
     - Cycles
   * - ``workload``
     - 300 points with ``pt_tvalid`` always high in one tile, half of them in one voxel (its count saturates), range drops; prints the figures below and gives the activity for power
     - 34,600
   * - ``tiles``
     - five tiles that share keys, two empty tiles, a max-pool byte that is not a bit superset of the old one, random gaps on ``pt_tvalid``, ``vox_tready`` high 60% of the time
     - 21,200
   * - ``caps``
     - probe cap (12 keys on one home), a window that wraps from slot 510, a key whose digit sum is all ones, the voxel cap (296 voxels offered), requantizer saturation, shifts 0 and 31
     - 46,500
   * - ``patches``
     - 16 x 16 ground, x-z and y-z patches keep all 256 voxels, and the drain length of a full tile
     - 76,600
   * - ``core_reset``
     - ``rst_n`` alone in mid-tile (its first edge on a slot), the rest of the tile discarded, the same keys again, a one-cycle reset in a drain, a reset while idle
     - 28,500
   * - ``lite_reset``
     - ``lite_rst_n`` alone in mid-tile with a stalled read and a half-sent write, an access in the first cycle after release, reset values, a header held until enable is set again
     - 19,700
   * - ``window``
     - byte strobes, address wrap, unmapped and read-only addresses, AW and W in either order, a write and a read in one cycle, SLVERR in a tile, a drain, reset and clearing, ``rst_n`` 1 to 16 cycles into an access, random ready on the responses
     - 19,900
   * - ``enable``
     - enable at 0 holds stray beats and headers, the idle bit, a configuration changed in mid-tile takes effect at the next header, enable cleared in mid-tile
     - 18,100
   * - ``random``
     - 16 random actions drawn from the runs above
     - 32,200

All nine runs take about 2 s at RTL in the sign-off command's simulator.

The testbench in ``tb/`` is locked, so a run that it lacks is added as an extra
bench of ``vfe_top`` in ``tests/bench/``, listed in ``signoff/vfe.toml``. An
extra bench drives and checks the block with the testbench's class and the
model, so it compares every output beat, latency and counter in the same way.
The sign-off command runs extra benches in its coverage and mutant checks, not
in its bench check and not at a release.

.. list-table::
   :header-rows: 1
   :widths: 14 70 10

   * - Run
     - Content
     - Cycles
   * - ``far_origins`` (``vfe_origin_tb``)
     - a tile at the standard origin, then the same voxels, 16 points each, under four origins whose bit 14 differs from the sign bit on every axis, near both ends of the two such ranges (z at 0x4000, 0x7E00, 0x8000 and 0xBFF0; x and y at 0x4000, 0x5000, 0x8000 and 0xBFF0)
     - 19,700

The cycle count is that of ``make test-bench-mutants`` on commit ecf7b0e.

Assertions
==========

The RTL carries concurrent assertions on the SRAM port claims
(``vfe_maxpool``, ``vfe_weight_port``), the requesters of the hash banks and
the site list (``vfe_hash``, ``vfe_sites``), the grid of tile starts
(``vfe_mlp``), the landing order of the drain (``vfe_drain``) and the order of
the control-register responses (``vfe_csr``). Each is disabled while the
synchronized reset of its clock domain is low, and also until that reset has
been seen low at one clock edge. A flag in each module is set at that edge. The
flags and the assertions stand between ``ifndef SYNTHESIS`` and ``endif``, so
synthesis reads neither.

Without the flag, a simulation that starts with every register at 1 checks the
assertions at the first edge, before any reset has acted. The testbench was
built and run in Verilator from all ones as follows, once for each of the nine
runs::

    verilator --binary --timing -j 4 --top-module vfe_tb -Wno-fatal \
      --x-initial unique --x-assign unique -Mdir obj sim/sram_log_pkg.sv \
      sim/sram_model.sv sim/fakeram*.sv sim/ICGx1_ASAP7_75t_L.sv RTL \
      model/vfe_model_pkg.sv tb/vfe_bench_pkg.sv tb/vfe_tb.sv
    obj/Vvfe_tb +verilator+rand+reset+1 +test=workload +seed=1 +period_ns=0.9375

Here ``RTL`` stands for the files of ``design.json`` in their order. Zeros
and random starts take ``+verilator+rand+reset+0`` and ``+2``.

=====================================  ==========================================
Start                                  Result
=====================================  ==========================================
all ones, before the flags             all nine runs stop at 469 ps, at the first
                                       edge, on ``segments_idle_at_load`` of
                                       ``vfe_maxpool``
all ones, with the flags               all nine runs end BENCH PASS
zeros and random, with the flags       all nine runs end BENCH PASS
=====================================  ==========================================

In the project's simulator, all nine runs from all ones passed both before and
after the change. That simulator takes the reset of ``disable iff`` as the
first edge has left it, which already disables the checks, while Verilator
takes the value from before the edge. With ``segments_idle_at_load`` inverted
in a copy of the RTL, the run ``workload`` from all ones fails at 8.92 us in
both simulators, at the first load after the reset, so the flags hold the
assertions off only until the reset.

The synthesized netlist of the changed RTL is byte-identical to the one of the
signed-off layout (``make synth``), and the equivalence checker proved the
changed RTL equal to that netlist (``make eq-synth``). The sign-off command's
design, bench, coverage and mutant groups passed on the change. Coverage now
counts the flags too, 877 of 879 lines and 373 of 377 branches, and the
mutants caught stay at 28 of 30 and 19 of 20 in control.

Results
=======

The figures are those of run signoff-5 (commit eb47815), the run of release
1.0; see *Runs*.

==========================  ======================================
Figure                      Result
==========================  ======================================
lanes                       32
cycles per point            80 (sustained, one long tile)
latency, min and max        106 and 106 cycles
crossing latency            2 cycles
drain of 256 voxels         1,792 cycles from the last write
line coverage               99.8% (877 of 879)
branch coverage             98.9% (373 of 377)
mutants caught, all         28 of 30 (3 more proved equivalent by
                            the sign-off command, mutants 1 and 21
                            by the project)
mutants caught, control     19 of 20 (2 more proved equivalent by
                            the sign-off command, mutant 102 by
                            the project)
netlist simulations         all nine runs on the synthesized and the
                            final netlist, from three random starts
                            and from all ones
==========================  ======================================

Netlist simulations
-------------------

The sign-off run's gatesim check runs the nine runs on the synthesized and on
the final netlist, each from three random starting states and from all ones.
The netlists are simulated with functional cell models at zero delay, and no
SDF is annotated, so no cell or wire delay and no setup or hold check of a cell
is simulated. The SRAMs are the project's models in ``sim/``, which have no
timing, and the kit's only SRAM timing views are typical. Timing at gate level
therefore rests on static timing alone.

``make bench-figures`` reads the figures of the ``workload`` run from the logs
of a sign-off run (``SIGNOFF_RUN``, by default ``build/signoff/vfe``) and
prints them side by side. It fails if a log, a figure or the run's
``BENCH PASS`` is missing, if the four starts of a netlist disagree, or if a
netlist differs from the RTL. ``make test-bench-figures`` feeds it damaged logs
in CI. On run signoff-5 (commit eb47815) it printed:

==========================  =====  ===========  =======
Figure                      RTL    Synthesized  Final
==========================  =====  ===========  =======
lanes                       32     32           32
cycles per point            80     80           80
latency, min                106    106          106
latency, max                106    106          106
crossing latency            2      2            2
==========================  =====  ===========  =======

Mutants that survive
--------------------

The mutants group of run signoff-6 (commit ac338eb) caught 28 of 30 mutants
and 19 of 20 in control, and left the same three survivors as signoff-1. Each was read against the RTL and *Point schedule*, and no
input sequence was found that tells it from the design, so no test was added
for any of them. All three are proved equivalent to the design from reset. The
design was not changed to remove any of them.

.. list-table::
   :header-rows: 1
   :widths: 10 26 50 14

   * - Mutant
     - Change
     - Why no output shows it
     - Proof
   * - 1, all
     - ``vfe_lane_array.sv:52``, ``phase_tail + 7'd1`` changed to ``phase_tail + 7'd0``
     - The broadcast register loads once more, in the cycle after tail phase
       83, so the accumulators take one product more at the end of phase 87.
       Bank B has loaded them at phase 87 already, the next head's first
       product overwrites them at its phase 8, and the copies that word 31 of
       bank B shifts in during phases 88 to 98 stop at word 21, one above the
       last word that unit 2 reads.
     - proved
   * - 21, all
     - ``vfe_drain.sv:131``, the reset term of the clock gate of the voxel-drop
       tally held at 0
     - The tally keeps its value through a core reset. A header is written
       only after a tile has ended, and a tile opens at its header, which
       clears all four tallies first.
     - proved
   * - 102, control
     - ``vfe_drain.sv:282``, the finish-phase compare of ``drain_done`` held
       at 1
     - ``tile_sent_q`` is set only by the handshake of the beat with
       ``vox_tlast``, and that beat is filled, loaded and sent while the drain
       is in its finish phase, which it leaves only on ``tile_sent_q``.
     - proved

Proofs of equivalence
---------------------

A proof compares the design with one mutant, both read from the committed RTL.
The mutated RTL is made in ``build/mutants/`` from ``tests/mutants/mutants.tsv``
by ``tests/mutants/mutate.py``, which fails unless the listed line holds the
listed text exactly once.

The equivalence checker was tried first, in its mode that compares both
designs after both resets, with the scan enable held at 0 (``make eq-mutants``,
see ``tools/README.rst``). It ended without an answer for all three mutants, so
Yosys and ABC stand in for it (``make prove-mutants``, ``tests/mutants/``):

- Yosys elaborates each design inside ``formal_top.sv``. Every register behind
  the kit's clock gates takes ``clk`` and the product of the gates' enables,
  and the macros' pins become ports. ``lite_clk`` ticks on the ``clk`` edges
  that a free input selects, which includes the division by two of
  *Euphrates-VFE interface*, section Clocks and resets.
- Every register powers up at a value given by an input that the two designs
  share. Both resets are held low for the first four ``clk`` edges, and from
  then on the outputs and the macros' input pins are compared in every cycle,
  for every input sequence, later resets included. What the macros return is
  shared, so their contents count as equal in both designs.
- ``product.py`` keeps one copy of each register that the two designs must hold
  alike, from which both read, and asserts that their next values agree. The
  registers that a mutant can make differ are kept in both designs, with the
  invariants of its ``m<number>.py`` that say when they may differ. A proof of
  the assertion in every reachable state makes the kept copy exact.

ABC's ``pdr`` proves mutants 21 and 102. For mutant 21 the next values are
compared from power-up on. For mutant 102 they are compared from the first edge
on, so the proof starts both designs from the state that the design has after
one edge with ``rst_n`` low. The invariants of mutant 102 follow the last
slot-map beat from its request to its handshake through the beat buffer.

For mutant 1 the next values are compared from power-up on. It keeps 133
registers apart: the broadcast load and activation, the enable bits of the
three lane control stages, the operand, product and accumulator of every lane,
and the 32 words of bank B. Its invariants hold from the second edge on and
say the following.

- The slot count is at most 79. The head phase is the slot count while the head
  is live and 0 otherwise. The tail phase is the slot count plus 80 while the
  tail is live and the count is below 47, and 0 otherwise.
- The four bank strobes of the requantizer are those that the phases of the
  cycle before select, or 0 after a core reset. A live head in phase 5, 6, 7 or
  8 has the first product of layer 1 in the matching stage of the lane control.
- The broadcast load differs only when the design's load, first and feature
  flags are all low, the tail is in phase 84 or gone and a live head is at most
  in phase 4. The enables of the three lane control stages differ in the same
  way one, two and three cycles later, with the design's enable low.
- The broadcast activation differs only while the first stage's enable is low,
  a lane operand only while the second stage's enable is low, and a product only
  while the third stage's enable is low.
- The accumulators differ only while the tail is gone or past phase 87 and a
  live head has not passed phase 8, where its first product overwrites them.
  Words of bank B differ only while the tail is gone or past phase 88 and a
  live head has not passed phase 55, where bank B loads. Word k (21 to 31)
  does not differ in tail phases 89 to 119 - k, and words 0 to 20 never differ.

The run checks that the assertion holds in the first six frames and that one
step from any state in which it holds keeps it (``bmc3 -F 6`` and ``ind -F 2``),
which is an induction in one step. In this proof the lane multipliers, the
accumulator adders and the bias adders of the three requantizer units, 67 pairs
of cells in all, are uninterpreted functions. Once Yosys has merged the cells
that read the same signals in both designs, each remaining pair of ``$mul``,
``$add`` or ``$sub`` cells of one type and one set of parameters gives the
design a fresh input as its result. The mutant gets that input when both
operands agree and another fresh input when they do not. Every run of the two
designs is still a run of the product, with the fresh inputs set to the true
results, so what holds for every run of the product holds for the designs. The
proof shows nothing about these values beyond equal operands giving equal
results, and none of the invariants refers to them.

The invariants of mutant 1 were already inductive as first written, and what
stopped the proof was the solver. ``pdr`` learns the asserted conjunction of
about 560 terms over some 12,000 latches clause by clause. In runs by hand
while this proof was written, it stopped undecided at 600 s in frame 1 on the
full product and in frame 4 with the cells cut, and ABC's induction step on
the full product was stopped after 25 minutes. With the cells cut the step
ends in two to three minutes. The step of the committed flow was also given to
Yices as one SAT problem, by a script that was not kept, and had no solution
(178 s).

``make test-prove-mutants`` runs the same flows on designs that must fail:
mutant 24 of the draw, which the bench catches, under the invariants of each of
the three mutants, the reset of ``vox_tvalid`` removed, mutant 21 with no
register kept apart, and mutant 1 without the invariants of words 0 to 20 of
bank B (``tests/mutants/m1_upper.py``). The four runs of ``pdr`` and the
six-frame check of mutant 24 under the invariants of mutant 1 each end in a
counterexample in frame 0 or 1. Mutant 1 without those invariants shows no
difference in six frames, and its induction step fails (``Networks are
UNDECIDED``). ABC then holds a state in which the assertion holds and which
breaks it one step later.

``make ci`` runs ``make prove-mutants`` and ``make test-prove-mutants`` at
every landing, so a change that breaks a proof or lets a bad input through
stops it.

==================  =====================  ===========================  ==========  =======
Proof               Command                Result                       Time        Commit
==================  =====================  ===========================  ==========  =======
1, 21, 102          ``make eq-mutants``    no answer for any (exit 2)   677, 628    325b845
                                                                        and 594 s
21, 102 and 1       ``make                 all three proved: ``pdr``    417 s       0e6df0c
                    prove-mutants``        in 0.78 and 2.60 s, the
                                           induction step of mutant 1
                                           in 138 s
bad inputs          ``make                 five counterexamples, each   538 s       0e6df0c
                    test-prove-mutants``   in frame 0 or 1, and the
                                           failed induction step of
                                           ``m1_upper.py``
==================  =====================  ===========================  ==========  =======

The times are those of one run of each target in the working clone, on a
machine shared with other work. ``make prove-mutants`` started from an empty
``build/mutants``, and ``make test-prove-mutants`` reused the designs that it
left there. Commit 325b845 has the same RTL, tests and make files as 0e6df0c.
Before the cut of the arithmetic cells, ``make prove-mutant-1`` ended
undecided with ``pdr`` stopped at 600 s in frame 1 (805 s in all). The CI run
on a clean checkout of 0e6df0c gave the same results for every proof and bad
input.

Faults that the testbench once missed
-------------------------------------

Each fault below passed every run of the testbench, and an extra bench run was
added that shows it. ``make test-bench-mutants`` makes each fault from
``tests/mutants/mutants.tsv`` as for the proofs and runs that extra bench run
with the simulator, on the design and on the mutated copy. It fails unless the
run passes on the design (``BENCH PASS``, no failure) and fails on the mutant
with the listed text. CI runs it in the proofs group.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Mutant
     - Change
     - Run that fails
     - How it shows at the ports
   * - ``origin_z``
     - ``vfe_quant.sv:98``, the tile origin's z widened to 17 bits with bit
       14 as its sign instead of bit 15
     - ``far_origins``
     - For an origin whose bit 14 differs from bit 15 the corner is off by
       65,536 cm, so the difference changes its sign bit and q moves by
       2\ :sup:`16` times the pitch. At the standard z pitch every point of
       such a tile leaves the z range and is dropped, and the bench stops with
       "no feature write for the point accepted at edge ...".

The target was seen to fail on two bad inputs: a copy of the extra bench with
its origins moved near 0, on which the mutant passes, and a run name that the
bench lacks, which fails on the design.

Project checks
==============

==========================  ===========================================  ==================
Check                       What it holds                                Bad input tried
==========================  ===========================================  ==================
floorplan                   utilization, 3:2 outline, macros in the      a pin moved to
                            core without overlap, halos and keep-outs,   the wrong edge,
                            pin sides and layers, macro orientation,     signal layers up
                            17 chains, signal layers within M1 to M7     to M8
scan shift                  a pattern through every chain of a netlist   a clock gate held
                            with ``scan_en`` high, both clocks at        shut, a capturing
                            10 ns, chain lengths and polarity traced     flop, a cut chain
                            from the netlist
four-state reset            no control output of ``vfe_top`` is          a reset line
                            unknown after both resets, over 5,000        removed from the
                            cycles of traffic, in the simulator, on      control registers
                            the RTL, the final netlist and the           of the RTL, the
                            synthesized netlist                          reset cut out of
                                                                         a held-address
                                                                         flag in a netlist
SLVT share                  at most 32% of standard cells                every RVT cell
                                                                         renamed SLVT
broadcast loads             no activation-broadcast or lane-control      a clone's loads
                            register drives more than 16 loads,          moved back to its
                            counted through buffers and inverters        original
==========================  ===========================================  ==================

Each check exits non-zero on a miss, a missing input or a crash. The damaged
inputs are made by ``scripts/damage.py`` and run by ``make test-checks`` in CI.

The four-state reset check runs the bench ``tests/xstate/xstate_tb.sv`` with
one seed. ``make check-xstate`` runs it on the RTL, ``make check-xstate-netlist``
on the netlist of ``CHECKS_BASE`` (the final netlist in ``make signoff``, the
stitched placement in CI) and ``make check-xstate-synth`` on the synthesized
netlist. On gates the bench takes the kit's cell models and the project's SRAM
models, with zero delay and ``scan_en`` held at 0. Every flop starts unknown,
so a flop without a reset stays unknown until logic defines it. The control
outputs are ``pt_tready``, the ready or valid bit that the block drives on each
of the five control-register channels, ``vox_tvalid``, ``vox_tlast``,
``vox_tuser``, and the response codes while their valid is high.

===============================  ===========  =================================
Netlist                          Run time     Result
===============================  ===========  =================================
final (signoff-3)                1.7 s        5,038 cycles, 346 output beats,
                                              0 unknown samples
synthesized (signoff-3)          1.5 s        the same
stitched placement (signoff-3)   1.3 s        the same
===============================  ===========  =================================

The negative case cuts ``lite_rst_n`` out of the data path of
``u_csr.aw_held_q`` in a copy of the netlist, by tying the reset pins of the
gate in front of its D input to the inactive level. On each of the three
netlists the check then failed with ``csr_awready`` unknown from cycle 23 on,
and ``csr_wready``, ``csr_bvalid`` and ``csr_rvalid`` unknown after it, in
about 5 s because the bench stalls until its watchdog. CI runs this case on the
stitched placement of its own flow.

Release 1.1
===========

Release 1.1 changes the home slot of the hash (*Euphrates-VFE release 1.1
hash ECO*). Its RTL, model, testbench and documents are the patches of
``eco/`` applied to a copy of the sources, and it is verified as follows.

====================  =============================================  ==========================
Check                 What it holds                                  Bad input tried
====================  =============================================  ==========================
patched testbench     the eleven runs of the patched bench, the      release 1.0's RTL and
                      new ``planes`` and ``boxes`` among them, on    model: ``planes`` lost 61
                      the RTL and on both netlists of the ECO's      voxels in 5 of 12 tiles
                      sign-off run                                   and ``boxes`` 157 in 15 of
                                                                     16, and both failed
home register         ``home_q`` of the patched hash equals the      release 1.0's hash:
                      model's home slot for all 2^25 keys, one key   99,793 of the first
                      a cycle (``make check-home``)                  100,000 keys differ
lost voxels           the model's count by shape and on 2,000        the same comparison with
                      random tiles meets the release 1.1 targets     the two releases swapped
                      (``make hash-count``)                          fails on every shape
====================  =============================================  ==========================

CI runs the patched testbench (the sign-off command's design and bench
checks on the ECO's configuration), ``make test-eco-bench``, ``make
check-home``, ``make test-check-home`` and ``make test-hash-count``. ``make
signoff`` runs the ECO's whole sign-off, ``make check-home`` and ``make
hash-count``. ``make test-eco-bench`` runs the patched testbench on release
1.0's RTL and model and passes only when ``planes`` and ``boxes`` fail on
lost voxels. The ``caps`` run fails there too, because it builds keys for the
new home slot, and the other eight runs pass.

The ECO's sign-off compares its layout with the resynthesized patched RTL
(equiv) and with the patched RTL itself (rtl), so a fault in the synthesis
that the new cone was copied from would show in the rtl check or in the
netlist runs of the patched testbench.

Release 1.2
===========

Release 1.2 is release 1.1's RTL laid out again at 1.2 GHz, so it is verified
with release 1.1's patched testbench, model and RTL, at the grade's clock. Its
design description (``build/g1200/design.json``, made by ``make``) gives
``clk`` 0.8333 ns and ``lite_clk`` 1.6666 ns, so that every testbench run,
the power workload among them, runs with ``+period_ns=0.8333``. The grade's
sign-off run checks the patched bench on the RTL and on both of the grade's
netlists, and ``make bench-figures`` with ``--period 0.8333`` fails unless
every workload log printed that period. The own checks of release 1.0 run on
the grade's layout (floorplan and chains, scan shift through all 17 chains,
four-state reset on the RTL and both netlists, Vt share, broadcast loads),
and the Vt check also fails on any flop, latch or clock gate that is not LVT.

CI runs the grade's synthesis, its flow through placement with the floorplan
check, its early sign-off on the placed layout, and the equivalence of its
synthesized netlist and of its netlist after global placement with the
patched RTL.

Release 1.3
===========

Release 1.3 is release 1.1's patched RTL laid out in the smaller slot, from
the netlist that release 1.1's equivalence reads, so it is verified with
release 1.1's patched testbench, model and design description at release
1.1's clocks. Its sign-off run checks the patched bench on the RTL and on
the shared synthesized netlist and its own final netlist, with the goals of
80 cycles a point, a latency of at most 110 cycles, the same for every point,
and no probe-cap drop in the ``planes`` and ``boxes`` runs. The own checks
of release 1.0 run on the compact layout (floorplan and chains, scan shift
through all 17 chains, four-state reset on the RTL and both netlists, Vt
share with every flop, latch and clock gate LVT, broadcast loads, clock
report).

The compact layout keeps release 1.1's pin order and layers at new positions.
``scripts/check_pin_order.py`` compares each edge's port order and each pin's
layer in a built pin order file with ``views/release_1_1/vfe_top.pins``, and
fails on any difference, a missing file, a gap in the order numbers or a line
that does not parse. ``make compact-check-pin-order`` runs it on the final
layout in ``make signoff`` and on the floorplan in CI, and ``make
test-pin-order`` (CI) sees it fail on a swapped pair of north pins, a west pin
on another layer, a missing south pin and an unparsed line, and pass the
reference moved along its edges.

The floorplan check also looks for another macro within the weight
keep-out plus two halos in front of the weights' pins; ``make check-test``
sees it fail on a floorplan with H0 moved against the keep-out. Its chain
tracer passes CKINV cells, since repair put one on the way to a scan output of
the compact layout.

The clock report gives, at SS, the ten worst register-to-register setup
paths with their late launch and early capture clock arrivals, the difference,
the common-path credit and the clock gate on each side. It fails with fewer
than ten such paths or a value it cannot read, as it was seen to do with all
register-to-register paths cut by a false path in a scratch constraint file.

CI runs the compact flow through placement with the floorplan and pin order
checks, the early sign-off of the placed layout with the compact
configuration, and the equivalence of the shared synthesized netlist and of
the compact netlist after global placement with the patched RTL.

Releases 1.4 and 1.4.1
======================

Release 1.4 has release 1.3's netlist with spare cells, so it is verified
like release 1.3, and its sign-off run compares the final netlist, spares
included, with release 1.1's synthesized netlist. ``scripts/check_spares.py``
holds the placed and routed spares to the plan (counts by type, island and
region, places, ties, open outputs, clocks and chains). ``make spare-check``
runs it in ``make signoff`` and CI, and ``make test-spare-check`` sees it
fail on a missing spare, a spare in the weight keep-out, a spare 15 um from
its island, a spare output and a tie given a load of the base, an input taken
off its tie, a flop clocked from a tie and a flop output reaching a second
scan input. CI proves the placed netlist with the spares equal to the cloned
netlist that the spare stage read (``make spare-eq-spare``).

Release 1.4.1's patches in ``eco/release_1_4_1`` add STATUS bit 4 to the RTL,
the interface specification, the model and the testbench. The model sets
the flag on a range, probe-cap or voxel-cap drop and clears it at a header's
handshake and a core reset. Every STATUS read of every run now checks bit 4
where the expected value holds from the read's address handshake to its
response, and a read inside the 24 cycles after a drop may see either value
but never a 1 followed by a 0 without a header or reset between. The run
``drops`` (seed 12) drops each kind alone in its own tile, reads through the
24 cycles and after them, through a slowed drain and idle, across the next
header, around ``rst_n`` in idle and within a tile and a one-cycle ``rst_n``
just after a drop, keeps the flag over ``lite_rst_n``, discarded beats and an
empty tile's header, and reads back to back while headers arrive. It prints
``FIGURE drops_reads`` (3,217 checked reads of bit 4), which the
configuration's goal requires to be at least 1. ``make test-metal-bench``
(CI) sees the patched testbench fail on release 1.4's RTL with ``STATUS.drops
reads 0, expected 1`` in the ``drops`` run; the ``lite_reset`` and ``enable``
runs fail there too.

The sign-off run of release 1.4.1 compares the final netlist, in which the
flag is the spare flop ``spare_23_SDFHx1_0``, with the patched RTL
synthesized, and its frozen check holds every cell, the clock tree and V0
equal to release 1.4's layout.

Release 1.5
===========

Release 1.5 runs the locked testbench and model of release 1.4.1 unchanged
on its RTL, which ``eco/release_1_5`` makes from release 1.4.1's with the
SRAM clock gates and assertions bound into the RTL. The assertions are on in
every bench run of the sign-off command and of the simulator, and synthesis
ignores them (the netlist with them equals the one without, byte for byte).

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Assertion
     - What it holds
     - Damaged copy that fails it
   * - ``drops_set`` (``vfe_core``)
     - STATUS.drops is 1 24 cycles after each range, probe-cap or voxel-cap
       drop, unless a core clear or a header's handshake came in between;
       the flag is sticky, so it is set within the 24 cycles
     - The flag set 25 cycles after the drop (``tests/lp/late_drops.patch``,
       ``drops`` run)
   * - ``drops_reset``, ``drops_header``
     - The flag is 0 in the cycle after ``rst_n`` and after a header's
       handshake
     -
   * - ``h0_read_use``, ``h1_read_use``, ``al_read_use``
     - The hash and site read registers load only in the cycle after a read
       of their SRAM
     -
   * - ``wa_row_use``, ``wb_row_use``, ``wb_param_use``
     - The weight row and the next-unit and spare parameter registers take
       WA or WB data only in the cycle after a read
     -
   * - ``old_bytes_use`` (pool, F0 to F3)
     - The pool takes old features only in the cycle after their read
     - The pool's load one cycle late (``tests/lp/stale_read.patch``,
       ``workload`` run); the bench itself passes this copy, since the
       held word is the right one
   * - ``feature_read_use`` (drain, F0 to F3)
     - A feature beat lands only in the cycle after the drain's read
     -

``make test-lp-checks`` (CI) builds both damaged copies and sees each fail
at its own assertion. The other assertions were each seen to fire once on a
one-line late or wrong-cycle edit of a copy, in the simulator, by a script
that was not kept.

Release 1.6
===========

Release 1.6 runs release 1.5's testbench with one addition, made by
``eco/release_1_6/reset_bench.patch`` at the end of the ``lite_reset`` run,
because the sign-off command allows at most twelve bench runs. The sweep
moves the fall of ``lite_rst_n`` over every core clock edge from 8 before to
9 after the first offer of a header, for resets of 1, 2 and 3 ``lite_clk``
cycles and both phases of ``pt_tready``'s alternation, 108 cases. Each
header opens a tile of four points that fall in three voxels under the
configuration written before the reset, two under a second configuration
that the bench writes with CTRL = 1 once the reset has ended and the point
stream has been seen closed, and one under the reset configuration. The
drain and TILES must match the model for the first configuration if the
header was taken before the stream closed, and for the second one if not.
A drain that matches another configuration fails with ``tile ran with the
reset configuration`` (or names the one it matched), and a ``pt_tready``
high cycle in IDLE after the stream has closed and before CTRL is written
fails too. The ``lite_reset`` run grows from about 19,700 to 147,800
cycles.

On release 1.5's RTL the run stops at case 10 with that message. Run once
in a copy that goes on after errors, it failed 12 of the 108 cases, every
one for the reset configuration: headers taken at the second or third core
clock edge after E0, for each reset length. ``make test-r16-bench`` (CI)
runs the release 1.6 bench on release 1.5's RTL and requires the failure. On release
1.6 every case passes: headers were taken with the configuration from before
the reset up to the first edge after E0, and later ones waited for CTRL = 1.

Releases 1.7 and 1.8
====================

Release 1.7 runs release 1.1's testbench with the same sweep at the end of
its ``lite_reset`` run, made by ``eco/release_1_7/reset_bench.patch``, which
is release 1.6's bench patch at release 1.1's line numbers. Release 1.8 runs
release 1.7's testbench at the grade's clocks, as release 1.2 runs release
1.1's. ``make test-r17-bench`` (CI) runs the release 1.7 bench on release
1.1's RTL and requires the failure, which comes at case 10 with the same
message as on release 1.5's RTL. On release 1.7 every one of the 108 cases
passes: 63 headers were taken with the configuration from before the reset,
the latest at the first edge after E0, and 45 waited for CTRL = 1, with 38
empty tiles drained to move the phase.

Weaknesses
==========

- ``drops_set`` measures the 24 cycles from the internal drop event, not
  from the dropped point's handshake as the interface specification words
  it; the two differ by the pipeline between them.
- The read-data assertions at the drain use the drain's own read request,
  which ``feature_single_claim`` in the pool keeps a read; they do not see
  the macro's ``we``.
- The testbench holds ``scan_en`` at 0 and never reads ``scan_out``. Scan is
  covered only by the scan shift check, which has zero delay and no capture
  test.
- SRAM ports claimed twice are caught by the RTL's own assertions, not by the
  testbench. The sign-off command's netlist runs have no assertions, so there
  such a claim shows only if it changes an output.
- The idle pattern of ``pt_tready`` is checked only as low after an accept and
  an accept within 32 cycles. The hash clear is checked as 256 to 280 cycles,
  and the drain length only in the ``patches`` run.
- No run of the testbench sends an origin whose bit 14 differs from the sign
  bit on z (``random`` draws z within 2,000 cm of 0). Only the extra bench's
  ``far_origins`` does, with 16 points of one shape per origin at the standard
  pitches. The sign-off command does not run it at a release, and the
  configurations of releases 1.1 to 1.8, whose quantizer is release 1.0's, do
  not list it.
- The 16-bit tile counts never saturate and the 32-bit counters never wrap in
  any run. The ``random`` run has no probe or voxel drops.
- The four-state check covers one seed and one order of traffic. On gates it
  has zero delay, so it cannot see an unknown that only a race or a glitch
  would make.
- The SLVT and fanout checks find cells and registers by name patterns.
- The sign-off command still counts mutants 1, 21 and 102 as survivors,
  because its own proofs do not use the project's.
- The mutant proofs read the RTL with Yosys, not with synthesis or the
  simulator. They hold ``scan_en`` at 0, take the kit's clock gate as an enable
  sampled at the rising edge, read x as 0, share what the macros return between
  both designs, so their contents count as equal, and compare the outputs and
  the macros' pins only after the reset. Mutant 102's proof starts both designs
  from the design's state after the first reset edge, so the mutant's own first
  cycle from power-up is not covered.
- Mutant 1's proof rests on the cut of its arithmetic cells in
  ``tests/mutants/product.py``, which no test checks beyond the failed
  induction step of ``m1_upper.py``, and on ABC's ``ind``, whose answer was
  checked once against Yices by a script that was not kept.
- The negative run of mutant 1 itself ends in a counterexample to the
  induction step, not in a trace from reset.
- The ``patches`` run offers 16 x 16 patches aligned to multiples of 16 only.
  A patch that is not aligned can lose voxels to the probe cap. A quick script
  that was not kept found that about 62% of randomly placed unaligned ground
  patches kept all 256 voxels, the worst one 244, and the worst unaligned x-z
  wall 220.
- Release 1.1: because the home slot is linear mod 511, a shape's shared home
  slots do not depend on its offset, so the random offsets of ``planes`` and
  ``boxes`` vary only the bit patterns that the adder sees. The mixed tiles of
  the model's count (a wall on ground, a patch with random voxels) are not
  sent through the block.
- Release 1.1: the model's count and ``scripts/hash_weights.py`` each restate
  the probe rule (eight probes from the home slot, first free slot taken)
  rather than calling the model's tile class, and put one point a voxel in
  raster order. The search of ``scripts/hash_rewiring.py`` found no rewiring
  of the present adder that meets the targets, which is not a proof that none
  exists.
- Release 1.2: the testbench runs the grade's netlists at zero delay, as for
  the other releases, so the faster clock is checked by the sign-off timing
  alone. The grade's power and IR drop rest on the SRAMs' typical Liberty
  power and on the limits' assumed 21 mW, which does not scale with the
  clock.
- Release 1.3: as release 1.1, whose RTL, bench and netlist it shares; the
  layout is checked by the sign-off command and the own checks above. The
  congestion map counts the router's guides against the tracks, which
  approximates the router's own demand and leaves out the guides of one
  gcell.
- Release 1.4: the spare check reads the plan that the placement stage reads,
  so a fault shared by both (a wrong island centre, say) is not caught; the
  plan's reach figures are release 1.3's cells. The metal fix's stage stops
  on any cell that it added, moved or resized, and sign-off's frozen check
  repeats the comparison.
- Release 1.4.1: a read's place in time is known only between its address
  handshake and its response, and the slave takes a read address every other
  ``lite_clk`` cycle, so the 24-cycle bound is checked only to within a few
  cycles. In scratch copies of the RTL a setting delay 12 cycles longer and a
  clear 2 cycles later were caught, and 5 to 8 extra cycles of setting or a
  clear one cycle later were not. The check across a header takes the idle
  bit as exact. The patched testbench does not reach the counters'
  saturation, and whether a drop in flight at a core reset may set the flag
  afterwards is not specified; the bench expects it not to.
- Release 1.6: the sweep's check that the point stream stays closed was seen
  to fail only on a broken copy of the bench, since no RTL at hand reopens
  the stream. A wrong configuration that gives the same voxel count as the
  expected one fails on the bench's usual beat mismatch, not on the sweep's
  message. Resets more than 9 edges after the header, a ``rst_n`` or a window
  access at the same time as the reset are not in the sweep.
- Releases 1.7 and 1.8: the sweep's limits are release 1.6's. Release 1.8's
  sweep runs at the grade's clock periods with zero delay, so the grade's
  timing around the reset is checked by the sign-off timing alone.

