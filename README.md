# Euphrates-VFE

Euphrates-VFE is the sparse voxel feature encoder of an automotive lidar SoC.
It takes lidar points binned by scene tile on a 64-bit AXI4-Stream, assigns
each point to a voxel through a mod-511 hash table, runs a two-layer INT8 point
MLP on 32 multiply-accumulate lanes and max-pools the result into the voxel's
64 features. At the end of each tile it sends the voxel list, the features and
the slot-to-voxel map to the sparse convolution engine on a 128-bit
AXI4-Stream. It is one flat ASAP7 block with nine SRAMs, closed at 1.0667 GHz
(0.9375 ns) at SS (0.63 V, 100 C), in a 1.2 GHz speed grade (0.8333 ns)
in the same footprint, and in a smaller footprint of 192.78 x 128.52 um at
1.0667 GHz, which also carries 822 spare cells for fixes in the metal layers
and one such fix, and, in its low-power revision, the nine SRAM clocks
gated by their accesses, which release 1.6 revises for a fault at the
control port's reset, as releases 1.7 and 1.8 revise releases 1.1 and 1.2
in the standard footprint. It carries the camera ISP's 288-bit stream across
the die in two flop stages.

![Routed layout of release 1.7, run signoff-23](runs/layout_1_7.png)

**Releases 1.7 and 1.8: SIGNOFF PASS in run signoff-23, every own check
passing.** Release 1.7 is release 1.1 with `CTRL.enable` cleared at E0 of
`lite_rst_n`, the change that release 1.6 makes to release 1.5
(`eco/release_1_7`), laid out anew in the standard footprint at 1.0667 GHz
with release 1.1's die, SRAM places, pins, pin order, bumps, clocks and port
budgets. Release 1.8 is its 1.2 GHz speed grade, laid out anew by release
1.2's rules with release 1.2's clocks and port budgets in the same die, pins
and bumps. In releases 1.1 and 1.2, as in 1.0 and 1.3 to 1.5, a header taken
at the second or third core clock edge after E0 opens a tile that runs with
the pitches and shifts at 0; in releases 1.7 and 1.8 IDLE takes no beat
after E0 + 1, so a header is taken with the configuration written before the
reset or waits until `enable` is written again. The sweep of `lite_rst_n`
around a header, added to release 1.1's testbench at the end of its
`lite_reset` run, passes all 108 cases on release 1.7 and on release 1.8 at
the grade's clocks and fails on release 1.1's RTL. Both are new layouts and
need no ECO script; the hash ECO of release 1.1 and the metal fix of release
1.4.1 still run in every `make signoff`, for those releases. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 6e545ed (run
signoff-23, 151 min) built all ten layouts, ran both ECOs, gave SIGNOFF
PASS for all ten configurations (`vfe`, `vfe_eco`, `vfe_1200`,
`vfe_compact`, `vfe_spare`, `vfe_metal`, `vfe_lp`, `vfe_r16`, `vfe_r17` and
`vfe_r18`) and ran every own check on the ten layouts, all passing; make
exited 0. For the eight earlier configurations its recorded figures equal
signoff-22's in `runs/signoff.csv`, and each rebuilt check held the
committed views; the layouts, views and pictures of releases 1.7 and 1.8
equal those of their first layouts in the working tree (run r17-1) byte for
byte. The sign-off command's release runs on `signoff/vfe_r17.toml` and
`signoff/vfe_r18.toml` (runs release-9 and release-10, in signoff-23's clone
after pulling commit 7fad3c6, which records its figures) gave SIGNOFF PASS,
30 passed each, record included. Release 1.7 has setup +25.6 ps at SS and
hold +6.1 ps at FF and draws 66.71 mW at TT; release 1.8 has setup +30.1 ps
and hold +5.5 ps at 0.8333 ns and draws 72.28 mW (limit 80 mW). Release 1.7
takes the place of releases 1.0 and 1.1 in the standard footprint at
1.0667 GHz, release 1.8 that of release 1.2 at 1.2 GHz, and release 1.6
that of releases 1.3, 1.4, 1.4.1 and 1.5 in the compact footprint, as the
known limits below say. The runs are in
[runs/release_1_7.rst](runs/release_1_7.rst), and the picture of release
1.8 is [runs/layout_1_8.png](runs/layout_1_8.png). Nothing of the sign-off
command is open, so there is no `signoff/pending`.

**Extra bench.** The testbench in `tb/` is locked, and none of its runs
sends a tile origin whose bit 14 differs from its sign bit on z, so a
one-line fault of the quantizer's sign extension of origin z passed every
test. The extra bench `tests/bench/vfe_origin_tb.sv`, on the testbench's
class and model, sends such origins on every axis and catches it; the
sign-off command runs it in the coverage and mutant checks of `vfe`, not at
a release, and `make test-bench-mutants` (CI) requires it to pass on the
design and fail on the fault (doc/verification.rst). `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 662cb0e (run
signoff-24, 121 min) gave SIGNOFF PASS for all ten configurations with every
recorded figure unchanged and every own check passing
([runs/signoff_24.rst](runs/signoff_24.rst)). The release configurations do
not list the extra bench, though their quantizer is release 1.0's.

The paragraphs below give each earlier release as it was signed off at its
own commit. Runs signoff-21 and signoff-22 laid every one of them out
again with the derated SRAM checks and signed each off, and run signoff-23
signed each off again; the table under Targets and results gives their
figures. Three faults of the project came up on
the way and were mended: release 1.0's pins moved with its new netlist and
are now placed from its committed pin order, the release 1.1 ECO's frozen
check named the removed cells by their former names, and the ECO stage put
the hold cells of SRAM inputs at the macro's corner, far from the pin.
Release 1.4's tree took 0.3 mW over its power goal and now fills its
leaves up to 32 sinks.

**Release 1.6: commit bf85aad, SIGNOFF PASS.** Release 1.6 is still signed
off by every `make signoff` (signoff-23 too), and its layout picture is
[runs/layout_1_6.png](runs/layout_1_6.png). Release 1.6 is release 1.5
with `CTRL.enable` cleared at E0 of `lite_rst_n`, a `lite_clk` cycle ahead
of the pitches and shifts. In
releases 1.0 to 1.5 a header taken at the second or third core clock edge
after E0 opened a tile that ran with the pitches and shifts at 0. In
release 1.6 IDLE takes no beat after E0 + 1, so a header is taken with the
configuration written before the reset or waits until `enable` is written
again (`eco/release_1_6`). A sweep of `lite_rst_n` around a header at the
end of the testbench's `lite_reset` run checks it and fails on release
1.5's RTL. The same change restores the SRAMs' 10% derate on their setup
and hold values in both modes, for every configuration, and writes each
Liberty view's own corner into its header, so every release was laid out
again. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
5ad2b0f (run signoff-22, 207 min) built all eight layouts, ran both ECOs,
gave SIGNOFF PASS for all eight configurations (`vfe`, `vfe_eco`,
`vfe_1200`, `vfe_compact`, `vfe_spare`, `vfe_metal`, `vfe_lp` and
`vfe_r16`) and ran every own check on the eight layouts, all passing; make
exited 0. Its layouts, views, pictures, clock reports and sign-off figures
are byte for byte those of run signoff-21 on commit f10f67a. The sign-off command's release run on
`signoff/vfe_r16.toml` (run release-8, in signoff-21's clone after pulling
commit 07bdd52) gave SIGNOFF PASS, 30 passed, record included. Release 1.6
draws 44.89 mW at TT (limit 50 mW), with setup +40.8 ps at SS and hold
+4.2 ps at FF. The runs are in
[runs/release_1_6.rst](runs/release_1_6.rst).

**Release 1.5: commit 6d255ca, SIGNOFF PASS.** Release 1.5 is the
low-power revision of the compact block: release 1.4.1's function from its
RTL (the patch chain of `eco/`, with `eco/release_1_5` on top), each of the
nine SRAM clocks behind a clock gate of its own that is enabled exactly in
the cycles in which that SRAM is read or written, the clock tree's late
requantizer banks moved to an earlier tap, and release 1.4's spare cells
again, in release 1.3's die, SRAM places, pins and bumps. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 649f82a (run
signoff-19, 92.0 min) built all seven layouts, ran both ECOs, and ended
SIGNOFF PASS for all seven configurations (`vfe`, `vfe_eco`, `vfe_1200`,
`vfe_compact`, `vfe_spare`, `vfe_metal` and `vfe_lp`), with every own check
passing on the seven layouts; release 1.5's layout there equals that of run
lp-2 byte for byte. The sign-off command's release run on
`signoff/vfe_lp.toml` (run release-7, same clone, after the recorded figures
had been committed as 6d255ca) passed every check that applies (30 passed), record included, and its report is marked release with nothing left out. Power is 43.73 mW at TT
(limit 50 mW; release 1.4: 66.74 mW), setup +44.5 ps at SS, hold +3.7 ps,
and 694 hold cells (release 1.4: 1,701). The plan is the specification's
section Low-power revision of release 1.5 ([doc/plan.rst](doc/plan.rst)),
reviewed before the first synthesis (rows L1 to L10 of
[doc/design_review.rst](doc/design_review.rst)); the attempts and figures
are in [runs/release_1_5.rst](runs/release_1_5.rst), and what changes for the
SoC in [doc/integration.rst](doc/integration.rst). Nothing is open in the
sign-off, so there is no `signoff/pending`. The clock pins of H0, F2 and F3
lead their registers by less than the 36 ps that the specification asks
(27.3 to 32.7 ps at FF), after three attempts; their inputs meet hold.

**Releases 1.4 and 1.4.1: commit e8da294, SIGNOFF PASS.** Both are still
signed off by every `make signoff` (signoff-22 too). Release 1.4 is
release 1.3's implementation with 822 spare cells (2.0% of the placed cells:
inverters, buffers, hold buffers, NAND/NOR, AOI/OAI, XOR/XNOR, ties and 62
scan flops, 6 of them on `lite_clk`) in 28 islands and 16 small ones, placed
before the clock tree by region outside the SRAM halos, the weight keep-out,
the SRAM pin fronts and the crossing band's hot spot, their inputs tied and
outputs open, the flops in the scan chains and on leaves of the tree. It keeps
release 1.3's die, SRAM places, pins (held by release 1.3's committed pin
file) and bumps, and meets every target of release 1.3 (power 66.74 mW of
the 67 mW goal), with 1,701 hold cells against release 1.3's 900. Release 1.4.1 adds STATUS bit 4, `drops`, by a change of the
metal layers alone: a scripted ECO stage found the nets of the change by
their function in release 1.4's routed netlist, wired one spare flop and four
spare gates and routed 18 nets, with no cell added, removed, moved or
resized, which the sign-off's frozen check confirmed against release 1.4's
layout. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
847c972 (run signoff-18, 82.8 min) built all six layouts, ran both ECOs, and
ended SIGNOFF PASS for all six configurations (`vfe`, `vfe_eco`,
`vfe_1200`, `vfe_compact`, `vfe_spare` and `vfe_metal`), and every own check
passed on the six layouts. The sign-off command's release runs on
`signoff/vfe_spare.toml` and `signoff/vfe_metal.toml` (runs release-5 and
release-6, same clone, after the recorded figures had been committed as
e8da294) passed every check that applies, record included. Nothing is open
in the sign-off, so there is no `signoff/pending`. The plan is the specification's section Spare cells
of release 1.4 ([doc/plan.rst](doc/plan.rst)), reviewed in rows S1 to S15 of
[doc/design_review.rst](doc/design_review.rst); the attempts, the fix's
report and the figures are in [runs/release_1_4.rst](runs/release_1_4.rst),
and the spare inventory and the order of a metal fix in
[doc/integration.rst](doc/integration.rst).

**Release 1.3: commit 1e8a829, SIGNOFF PASS.** Release 1.3 is still signed
off by every `make signoff`, and its layout picture is
[runs/layout_1_3.png](runs/layout_1_3.png). It is release 1.1
in the smaller slot of the next SoC: release 1.1's patched RTL, function,
clocks and port budgets, laid out again from the netlist that release 1.1's
equivalence reads, in a die of 192.78 x 128.52 um (24,776.1 um2, 18% less)
with all nine SRAMs, 65.06% utilization at the floorplan, and release 1.1's
pin order and layers at new positions. `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout of commit 633fa53 (run signoff-16, 46.2 min) built
release 1.0, the 1.2 GHz grade and the compact layout side by side, ran the
release 1.1 ECO, and ended SIGNOFF PASS for all four configurations,
`signoff/vfe.toml`, `vfe_eco.toml`, `vfe_1200.toml` and `vfe_compact.toml`,
and every own check passed on the four layouts. The sign-off command's
release run on the compact configuration (`signoff run
signoff/vfe_compact.toml --release`, run release-4, same clone, after the
recorded figures had been committed as 1e8a829) then passed all 30 checks
that apply, record included, and `make signoff` on a clean checkout of
commit 1ba948b (run signoff-17, 45.7 min) repeated SIGNOFF PASS for all four
with their record checks (30, 31, 30 and 30 passed). The compact layout has more setup slack than
release 1.1 at every corner (+42.1 ps at SS against +32.6), the same hold
slack at FF (+5.0 ps, +18.3 ps at SS against +18.9), less IR drop, wire
length and cells; its power (66.49 mW) is 0.13 mW above release 1.1's,
within the 67 mW goal, and it carries 900 hold cells against 799. The plan is the
specification's section Compact outline of release 1.3
([doc/plan.rst](doc/plan.rst)), reviewed before the first placement (rows R1
to R9 of [doc/design_review.rst](doc/design_review.rst)), and the attempts and
figures are in [runs/release_1_3.rst](runs/release_1_3.rst). Nothing is open
in the sign-off, so there is no `signoff/pending`.

**Release 1.2: commit 0f51a95, SIGNOFF PASS.** Release 1.2 is still signed
off by every `make signoff`, and its layout picture is
[runs/layout_1_2.png](runs/layout_1_2.png). It is the 1.2 GHz
speed grade of release 1.1 for an SoC whose fabric clock runs at 1.2 GHz with
an LPDDR5X-9600 memory: release 1.1's RTL, function and cycle behaviour, laid
out again at 0.8333 ns (`clk`) and 1.6666 ns (`lite_clk`) in release 1.1's
die, macro places and pin order. `make signoff` on a clean checkout of commit
68aa483 (run signoff-13) rebuilt release 1.0 and the grade side by side, ran
the release 1.1 ECO, and ended SIGNOFF PASS for all three configurations,
`signoff/vfe.toml`, `signoff/vfe_eco.toml` and `signoff/vfe_1200.toml`, and
every own check passed on the three layouts. The sign-off command's release
run on the grade's configuration (`signoff run signoff/vfe_1200.toml
--release`, run release-3, same clone, after the recorded figures had been
committed as 0f51a95) then passed all 30 checks that apply. `make signoff`
on a clean checkout of commit 0a2a28a, which adds only documents, repeated
SIGNOFF PASS for all three with their record checks (run signoff-14: 30, 31
and 30 passed). The grade met the clock with implementation alone, with no change to
the RTL. The runs are recorded in [runs/release_1_2.rst](runs/release_1_2.rst)
and the grade is derived in the specification's section Speed grade of
release 1.2 ([doc/plan.rst](doc/plan.rst)). Nothing is open, so there is no
`signoff/pending`.

**Release 1.1: commit c2d2439, SIGNOFF PASS.** Release 1.1 is still signed
off by every `make signoff`, and its layout picture is
[runs/layout_1_1.png](runs/layout_1_1.png). It changes the home
slot of the voxel hash to (64 x + 496 y + 136 z + 16) mod 511, so that
unaligned 16 x 16 wall and ground patches and 8 x 8 x 4 boxes keep every
voxel, by an ECO on the routed layout of release 1.0
([doc/eco.rst](doc/eco.rst)). `make signoff` on a clean checkout of commit
c2d2439 (run signoff-10) rebuilt release 1.0, ran the ECO on its database and
ended SIGNOFF PASS for both sign-off configurations, `signoff/vfe.toml` (30
passed) and `signoff/vfe_eco.toml` (31 passed), each with its record check,
and every own check passed on both layouts. The sign-off command's release
run on the ECO's configuration (`signoff run signoff/vfe_eco.toml --release`,
run release-2, same checkout) then passed all 31 checks that apply, with
nothing left out. The figures were recorded by signoff-8 (commit 682e894)
and record-1; signoff-9 had failed the ECO's record check on a goal figure
that was not yet recorded. The runs are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst).

**Release 1.0: commit 38e538e, SIGNOFF PASS.** Release 1.0 is still built
and signed off by every `make signoff`, from its frozen RTL, and its views
stay in `views/`. For release 1.2 the constraints and the layout scripts
learned to take a speed grade; without one they give release 1.0 the same
netlist, layout and figures as before, and only the model constraints of its
views were committed anew, with the grade written in. Its release runs are recorded in
[runs/release_1_0.rst](runs/release_1_0.rst), and its layout picture is
[runs/layout.png](runs/layout.png). After that release the three mutants that
survive the bench were proved equivalent to the design
([runs/signoff_6.rst](runs/signoff_6.rst), [runs/signoff_7.rst](runs/signoff_7.rst)).

**RTL freeze.** The RTL is frozen at commit 7c5c0ba. Since then only its
assertions changed (commit 956b7cf), to wait for the reset of their domain,
and the synthesized netlist is the same byte for byte. Release 1.1 leaves
the frozen RTL as it is and changes the hash by a patch in `eco/`, which
`make` applies to a copy, and releases 1.2 and 1.3 lay that patched copy out
again. The die is 213.03 x 142.02 um (core 209.79 x 139.86 um), 53.15%
starting utilization of 37,453 synthesized cells (5,764 um2) and 9,831 um2 of
SRAMs, and the locked limits hold it fixed; those of release 1.3 hold its
die of 192.78 x 128.52 um.

The block is handed to chip integration with the views of `make signoff` and
the notes in [doc/integration.rst](doc/integration.rst). The tools that the
flow needs, with their versions and the step each runs, are in
[tools/README.rst](tools/README.rst).

## Targets and results

Every column's figures come from run signoff-23 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 6e545ed), with the own
checks and the clock report of the same layouts; run signoff-24 (the same on
commit 662cb0e) gave the same recorded figures. For releases 1.0 to 1.6
they equal those of runs signoff-21 and signoff-22, which laid every release
out again with the SRAMs' setup and hold values derated by 10%; each
release's figures at its own release run are in its run record. SRAM paths,
power and IR drop rest on typical-only SRAM views and the assumed macro
powers, so they are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 (1.2 GHz) | Release 1.3 (compact) | Release 1.4 (spares) | Release 1.4.1 (metal fix) | Release 1.5 (low power) | Release 1.6 (reset fix) | Release 1.7 (reset fix, standard) | Release 1.8 (reset fix, 1.2 GHz) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.9375 ns (releases 1.2 and 1.8: 0.8333 ns), setup slack >= 0, SRAM setup and hold derated by 10% | +37.6 ps (func), +5,622 ps (shift) | +37.6 ps (func), +5,622 ps (shift) | 0.8333 ns: +25.8 ps (func), +5,639 ps (shift) | +42.9 ps (func), +5,596 ps (shift) | +42.0 ps (func), +5,645 ps (shift) | +42.0 ps (func), +5,643 ps (shift) | +42.7 ps (func), +5,586 ps (shift) | +40.8 ps (func), +5,628 ps (shift) | +25.6 ps (func), +5,595 ps (shift) | 0.8333 ns: +30.1 ps (func), +5,639 ps (shift) |
| hold at SS and FF | slack >= 0, 8 ps uncertainty | +17.3 ps at SS, +4.3 ps at FF | +17.3 ps at SS, +4.5 ps at FF | +13.2 ps at SS, +3.7 ps at FF | +14.7 ps at SS, +4.7 ps at FF | +18.6 ps at SS, +4.3 ps at FF | +18.6 ps at SS, +4.3 ps at FF | +18.3 ps at SS, +2.9 ps at FF | +11.9 ps at SS, +4.2 ps at FF | +13.2 ps at SS, +6.1 ps at FF | +19.4 ps at SS, +5.5 ps at FF |
| port budgets, 5% OCV, uncertainty | as the limits | sdc and clocks checks passed, port-register skew 32.2 ps of 46.9 | sdc and clocks checks passed, port-register skew 32.2 ps of 46.9 | sdc and clocks checks passed, port-register skew 26.8 ps of 41.7 | sdc and clocks checks passed, port-register skew 36.4 ps of 46.9 | sdc and clocks checks passed, port-register skew 33.5 ps of 46.9 | sdc and clocks checks passed, port-register skew 33.5 ps of 46.9 | sdc and clocks checks passed, port-register skew 35.7 ps of 46.9 | sdc and clocks checks passed, port-register skew 25.9 ps of 46.9 | sdc and clocks checks passed, port-register skew 23.5 ps of 46.9 | sdc and clocks checks passed, port-register skew 37.8 ps of 41.7 |
| cycles per point at 32 lanes | 80 (13.3 M points/s) | 80 on the RTL, the synthesized and the routed netlist | 80 on all three | 80 on all three | 80 on all three | 80 on all three | 80 on all three | 80 on all three | 80 on all three | 80 on all three | 80 on all three |
| point latency | at most 110, identical for every point | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three | 106 for every point, on all three |
| crossing-bus latency | exactly 2 cycles | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three | 2, on all three |
| compact patches (release 1.1) | no probe-cap drop for 16 x 16 patches in the three axis planes and 8 x 8 x 4 boxes at any offset | up to 36 of 256 voxels lost (model's count) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) | none lost (`planes` and `boxes` runs) |
| random tiles (release 1.1) | mean loss within two standard errors of release 1.0's | 1.123 voxels of 256 | 1.160 (+0.036, standard error 0.040) | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has | as release 1.1, whose hash it has |
| SLVT share | at most 32% of cells | 4.3%, every flop and clock gate LVT (own check) | 4.3%, every flop and clock gate LVT (own check) | 6.3%, every flop and clock gate LVT (own check) | 6.7%, every flop and clock gate LVT (own check) | 4.4%, every flop and clock gate LVT (own check) | 4.4%, every flop and clock gate LVT (own check) | 6.5%, every flop and clock gate LVT (own check) | 6.4%, every flop and clock gate LVT (own check) | 4.9%, every flop and clock gate LVT (own check) | 9.4%, every flop and clock gate LVT (own check) |
| broadcast and lane-control loads | at most 16 after routing | 16 at most, 117 drivers (own check) | 16 at most, 117 drivers (own check) | 16 at most, 115 drivers (own check) | 15 at most, 116 drivers (own check) | 15 at most, 116 drivers (own check) | 15 at most, 116 drivers (own check) | 15 at most, 115 drivers (own check) | 15 at most, 115 drivers (own check) | 16 at most, 108 drivers (own check) | 15 at most, 114 drivers (own check) |
| outline | 3:2, long side east-west, 53% at start, fixed at RTL freeze (release 1.3: the smaller slot) | 213.03 x 142.02 um die, release 1.0's pins (its pin file), 57.4% routed | 213.03 x 142.02 um die, release 1.0's pins (its pin file), 57.4% routed | 213.03 x 142.02 um die, release 1.0's pins (its pin file), 57.8% routed | 192.78 x 128.52 um die, release 1.3's pins (its pin file), 70.2% routed | 192.78 x 128.52 um die, release 1.3's pins (its pin file), 70.6% routed | 192.78 x 128.52 um die, release 1.3's pins (its pin file), 70.6% routed | 192.78 x 128.52 um die, release 1.3's pins (its pin file), 70.9% routed | 192.78 x 128.52 um die, release 1.3's pins (its pin file), 70.9% routed | 213.03 x 142.02 um die, release 1.1's pins (its pin file), 57.6% routed | 213.03 x 142.02 um die, release 1.1's pins (its pin file), 57.8% routed |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, nothing above M7 | the same | the same | the same | the same | the same | the same | the same | the same | the same |
| static IR drop | 2% per rail | 1.25% VDD, 1.14% VSS | 1.25% VDD, 1.14% VSS | 1.39% VDD, 1.32% VSS | 1.00% VDD, 0.90% VSS | 1.26% VDD, 1.00% VSS | 1.26% VDD, 1.00% VSS | 1.32% VDD, 0.81% VSS | 1.13% VDD, 0.92% VSS | 1.25% VDD, 1.16% VSS | 1.36% VDD, 1.28% VSS |
| size | about 48,000 cells planned | 37,452 synthesized, 41,774 placed, 787 hold cells | 36,848 synthesized, 41,828 placed | 38,068 synthesized, 42,718 placed, 624 hold cells | 36,848 synthesized, 41,560 placed, 758 hold cells | 36,848 synthesized, 42,389 placed, 986 hold cells | 36,913 synthesized, 42,389 placed, 986 hold cells | 36,840 synthesized, 42,955 placed, 915 hold cells | 36,926 synthesized, 43,063 placed, 815 hold cells | 36,920 synthesized, 41,601 placed, 847 hold cells | 38,040 synthesized, 42,664 placed, 549 hold cells |
| DRC, LVS | no marker beyond a stock block's | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed | 0 markers on the deck's 66 windows, none of an M8 rule, LVS passed |
| coverage | 90% of lines and branches | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% | 99.8% and 98.9% |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors proved equivalent (own proofs) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| scan | full scan, 16 chains on clk, one on lite_clk | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) | 17 chains, shift simulation clean (own check) |
| reset | no control output unknown after reset | none on the RTL, the synthesized and the final netlist (own check) | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists | none on the RTL and both netlists |
| power, TT, sustained workload | none (releases 1.2 and 1.8: 80 mW, releases 1.3 to 1.4.1: 67 mW, releases 1.5 and 1.6: 50 mW) | 66.43 mW | 66.43 mW | 72.49 mW | 66.56 mW | 66.55 mW | 66.55 mW | 44.38 mW | 44.89 mW | 66.71 mW | 72.28 mW |
| spare cells (release 1.4) | about 1.5 to 2% of the placed cells, tied, open, out of the keep-outs, pin fronts and the band's hot spot | none | none | none | none | 822 (2.0%), plan met (own spare check) | 817 left, the 5 used at their places (own spare check) | 822, plan met, all unused (own spare check) | 822, plan met, all unused (own spare check) | none | none |
| SRAM clocks (release 1.5) | each of the nine clocked through a gate of its own, only in the cycles of its accesses | none | none | none | none | none | none | nine gates, each enabled with its SRAM's `ce_in`, open in shift; read data used only in the cycle after a read (RTL assertions); SRAM clock pins 34.9 to 61.0 ps ahead of their registers at FF | nine gates, each enabled with its SRAM's `ce_in`, open in shift; read data used only in the cycle after a read (RTL assertions); SRAM clock pins 40.4 to 67.6 ps ahead of their registers at FF | none | none |
| STATUS bit 4, `drops` (release 1.4.1) | set within 24 cycles of a dropped point, cleared by the next header and `rst_n` | none | none | none | none | none (the patched testbench fails on it) | checked on 3,217 reads by the patched testbench | in the RTL, checked on 3,217 reads and by an RTL assertion | as release 1.5 | none | none |
| `lite_rst_n` and a header (releases 1.6 to 1.8) | no tile runs with the reset configuration unless `enable` was set after the reset | a header taken at E0 + 2 or E0 + 3 runs with pitches and shifts 0 (known limit); replaced by release 1.7 | the same; the release 1.7 sweep fails on it; replaced by release 1.7 | the same; replaced by release 1.8 | the same; replaced by release 1.6 | the same; replaced by release 1.6 | the same; replaced by release 1.6 | the same; the release 1.6 sweep fails on it; replaced by release 1.6 | 108 cases of the sweep pass, headers taken up to E0 + 1 | 108 cases of the sweep pass, headers taken up to E0 + 1 | 108 cases of the sweep pass at 0.8333 ns, headers taken up to E0 + 1 |

The clock report of the same layouts (`make clock-report`) gives a mean
`clk` insertion at SS of 258.4 ps for release 1.0, 252.6 ps for the grade,
260.1 ps for release 1.3, 270.7 ps for releases 1.4 and 1.4.1, 274.4 ps for
release 1.5, 265.4 ps for release 1.6, 253.3 ps for release 1.7 and 257.7 ps
for release 1.8, SRAM clock pins 31.7 to 77.9 ps ahead of the registers that
drive them at FF (release 1.6: 40.4 to 67.6 ps, release 1.7: 39.6 to
54.9 ps, release 1.8: 40.7 to 66.8 ps), where hold needs 36 ps before the
derate, and clock power of 3.6 to 4.6 mW (release 1.6: 4.63 mW, release 1.7:
3.99 mW, release 1.8: 4.11 mW). The required figures are derived beside the
measured ones in the specification's clock tree section
([doc/plan.rst](doc/plan.rst)).

The planned size of 48,000 cells was 22% high: the first synthesis counted
37,453, and the outline was sized from that count. The first signed-off layout
(run signoff-3) had 5,618 hold cells, 3,754 of them on scan inputs; the chains
are now stitched in the order of the clock leaves, and the causes of the rest
are in [runs/closure.rst](runs/closure.rst).

## What is closed and what is open

Every check of the sign-off command passed for release 1.0 in signoff-5 and
release-1, for release 1.1 in signoff-8 and release-2, for release 1.2 in
signoff-13, release-3 and signoff-14, for release 1.3 in signoff-16 and
release-4, for releases 1.4 and 1.4.1 in signoff-18, release-5 and release-6,
for release 1.5 in signoff-19 and release-7, for release 1.6 in
signoff-21, release-8 and signoff-22, for releases 1.7 and 1.8 in
signoff-23, release-9 and release-10, and for every release again, laid out
with the derated SRAM checks, in signoff-21, signoff-22 and signoff-23, and
every own check passed on the ten layouts in signoff-23. The own checks
are:
the floorplan and chain check, the scan shift simulation through all 17
chains, the four-state reset simulation on the RTL and on both netlists, the
SLVT share with every flop and clock gate LVT and the broadcast loads, and for
release 1.1 the home register over all 2^25 keys and the model's count of
lost voxels, for releases 1.3 to 1.8 the pin order and layers against
release 1.1's, for releases 1.4 to 1.6 the spare check against
the plan, for releases 1.5 and 1.6 the RTL's assertions on STATUS.drops and
on the SRAMs' read data, each seen to fail on its damaged copy, and for
releases 1.6 to 1.8 the reset sweep, seen to fail on release 1.5's RTL
with release 1.6's bench and on release 1.1's RTL with release 1.7's. Nothing is
open in the sign-off. The following limits stand, and are
listed with their cause in [doc/verification.rst](doc/verification.rst) and
in the run records. Where an item gives a release's figures, they are
those of its own release run; signoff-23's are in the table above.

- The SRAMs have typical-only timing views and no layout in the kit's GDS, so
  SRAM path timing, power and IR drop are estimates and the SRAMs are black
  boxes in DRC and LVS. The sign-off DRC deck checks 66 of the die's 330
  windows in a run.
- The grid's via arrays break the AUX.2 rules of V2 to V7 at most of their
  cuts (V6.M7.AUX.2 and V7.M8.AUX.2 among them), rules that stock blocks break
  too and that sign-off does not judge. The block's own grid draws no M8
  marker (runs/m8_spacing.rst).
- The cloning stage makes 107 copies of the broadcast and lane-control
  registers. Equivalence of the cloned netlist is proved by the sign-off run,
  not by the project's CI proofs, which stop at global placement. The sign-off
  comparison of the final netlist with the RTL rests on random cycles for 721
  of its 30,931 compare points, which it could not prove.
- 799 hold cells remain, about half of them at the input registers of the
  data ports, one a bit at the crossing's first stage.
- Three mutants survive the bench (28 of 30 and 19 of 20 are caught, above
  the limits). No input tells them from the design at the outputs, and each is
  proved equivalent to the design from reset by the project's own proofs
  (`make prove-mutants`, in CI), since the equivalence checker gave no answer.
  The sign-off command does not read these proofs and still lists the three.
  The proofs hold `scan_en` at 0 and share the SRAM contents between both
  designs; their other assumptions are listed in doc/verification.rst (case
  C4 of doc/design_review.rst).
- The last beat of a full drain follows its header beat by 1,790 cycles, not
  the 1,700 first planned. The testbench's other weaknesses are listed in
  doc/verification.rst.
- Release 1.0 loses up to 36 of the 256 voxels of an unaligned 16 x 16 patch
  to the probe cap. Release 1.1 loses none of the target shapes, but shapes
  beyond them can still lose a few (a 16 x 12 patch with 64 random voxels up
  to 2 in the model's count), and random tiles lose about 1.2 voxels of 256
  with either release.
- Release 1.1 changes what the sparse convolution engine must compute to find
  a voxel through the slot map: its home slot must change with the block's
  (doc/integration.rst). Test patterns made for release 1.0 must be made again
  for release 1.1.
- No rewiring of release 1.0's adder was found that meets the release 1.1
  targets, and the search is no proof that none exists; the chosen home slot
  needs new cells in any case.
- Release 1.2 is checked at 1.2 GHz by the sign-off timing alone, since the
  netlist simulations have no delay. Its power is 72.4 mW with the limits'
  assumed 21 mW for the SRAMs, which does not scale with the clock; with that
  term scaled it would be 75.0 mW, a figure computed in the run record and not
  by the sign-off command.
- In release 1.2 the `lite_clk` tree arrives 17.5 ps after `clk` at SS, more
  than the 10 ps aimed at, because its root delay was chosen before routing.
  The paths between the two clocks keep +153 ps of setup slack and meet hold.
  The grade's worst path (+27.7 ps, in the requantizer) loses 59 ps to the
  skew between two gated branches and 31 ps to a hold cell, room that was not
  taken back.
- Release 1.3 carries 900 hold cells against release 1.1's 799, 317 of the
  ends in the requantizer, whose gated branches arrive late; the
  requantizer's worst setup paths pay 16 to 29 ps to that skew after the
  common-path credit, which the ECO stage's setup repair covers, and the
  three ways tried of balancing those branches gave no better layout. Its
  power is 66.49 mW, 0.13 mW above release 1.1's, within the 67 mW goal.
  WB's clock pin leads its registers by 32.3 ps at FF, under the 36 ps that
  the specification asks; its inputs meet hold at sign-off. Hold slack at
  SS is 0.6 ps under release 1.1's. Floorplans B and C of the plan were not
  tried, since the first routed clean with timing met
  ([runs/release_1_3.rst](runs/release_1_3.rst)).
- Release 1.4 carries 1,701 hold cells against release 1.3's 900, 1,382 of
  the ends in the requantizer: the tree taken in clocks its banks about 50 ps
  after the lane accumulators at FF. The tree of an earlier trial with more
  leaves had 649 hold cells but 0.9 mW more clock power and missed the power
  goal. Hold slack at FF is +3.9 ps (release 1.3: +5.0), on a shift path
  from a spare flop, and setup slack at SS +31.9 ps (release 1.3: +42.1), on
  the `vox_tready` port path. WB's clock pin now leads its registers by
  55.6 ps at FF, on the root of the tree, and F2's by 32.8 ps, under the
  36 ps that the specification asks; its inputs meet hold with 83 hold
  cells.
- The spare plan's review started after two trial placements had been made,
  not before the first. The spares' reach rests on release 1.3's cells: 1%
  of them lie beyond 23.3 um of an island, the farthest 32.8 um, and the
  middle pins of the feature channels, which have no rows, 51.7 um away.
  Only six spare flops are on `lite_clk`.
- Release 1.4.1's testbench places a read only between its address handshake
  and its response, so the flag's 24-cycle bound is checked to within a few
  cycles (doc/verification.rst). The metal fix changes every layer from M1
  up, since the cell pins are on M1; the frozen check keeps the cells and V0.
- Release 1.5 (power 43.7 mW, 694 hold cells): the clock pins of H0, F2
  and F3 lead their registers by 32.7, 27.3 and 32.2 ps at FF, under the
  36 ps that the specification asks, after three attempts (runs lp-1 to
  lp-3, [runs/release_1_5.rst](runs/release_1_5.rst)); the gate and the
  pin's buffer cost about 27 ps and these gates already hang on the root
  net. Their inputs meet hold with 43 hold cells. The SRAM gates stay open
  in scan shift, which costs about 2.4 mW there. The assertions run in the
  bench only; no formal proof was made of the read-data rule. The
  STATUS.drops assertion counts its 24 cycles from the internal drop event.
- Releases 1.0 to 1.5 clear `enable` together with the pitches and shifts,
  a `lite_clk` cycle after E0 of `lite_rst_n`, so a header taken at the
  second or third core clock edge after E0 opens a tile that runs with the
  pitches and shifts at 0 (every point in voxel (0, 0, 0), counted in
  TILES). Software that writes CTRL = 0 and has the write answered before it
  asserts `lite_rst_n` avoids it. Releases 1.0, 1.1, 1.2, 1.3, 1.4, 1.4.1
  and 1.5 keep the fault. Releases 1.6 to 1.8 mend it, and each of the
  releases that keep it has a successor in its slot: release 1.7 replaces
  releases 1.0 and 1.1 (standard footprint, 1.0667 GHz), release 1.8
  replaces release 1.2 (standard footprint, 1.2 GHz), and release 1.6
  replaces releases 1.3, 1.4, 1.4.1 and 1.5 (compact footprint, 1.0667 GHz).
  Release 1.7 has release 1.1's hash, so an SoC that moves to it from release
  1.0 takes release 1.1's home slot as well.
- The reset sweep of releases 1.6 to 1.8 covers resets that fall from 8
  edges before a header to 9 after it, with no `rst_n` or window access at
  the same time; its check that the point stream stays closed was seen to
  fail only on a broken copy of the bench. Release 1.8's runs at the grade's
  clock periods with zero delay, so its timing around the reset is checked
  by the sign-off timing alone.
- The mutant proofs of `make prove-mutants` read release 1.0's RTL. Releases
  1.1 and 1.2 change only the hash, and releases 1.7 and 1.8 the hash and
  the clear of `CTRL.enable`, outside the three mutants' modules, and they
  were not proved apart.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs twelve independent groups side by side: the sign-off command's lock,
design, bench, coverage and mutant checks; synthesis and the flow through
global placement with its clones and chains, the floorplan check and its
negative test, the early sign-off of the placed design, the equivalence proofs
of the synthesized netlist and of the netlist after global placement, the
four-state reset checks of the RTL, the stitched netlist and the synthesized
netlist and the negative tests of the project's own checks; the sequential
proofs of the surviving mutants with their negative cases, and an extra
bench passing on the design and failing on each one-line fault that the
testbench once missed; the release 1.1
testbench on its patched copy, the same testbench failing on release 1.0's
hash, the home-register check over all keys with its negative case and the
model's count of lost voxels with its negative case; the 1.2 GHz grade's
synthesis, its flow through placement with the floorplan check, its early
sign-off and the equivalence proofs of its synthesized and placed netlists;
the compact layout's flow through placement from the shared netlist, with
the floorplan and pin order checks, its early sign-off and the equivalence
proofs of the shared netlist and of its placed netlist, and the pin order
check's negative test; release 1.4's flow through placement with the spare
check and its negative test, the floorplan and pin order checks, its early
sign-off and the proof that the placed netlist with the spares equals the
cloned one, and release 1.4.1's testbench on its patched copy and failing on
release 1.4's RTL; release 1.5's testbench with its RTL assertions, the
assertions' damaged copies, its synthesis, its flow through placement with
the spare check, the floorplan and pin order checks, its early sign-off and
the equivalence proofs of its synthesized netlist and of its placed netlist
against the cloned one; release 1.6's testbench with its reset sweep, the
sweep failing on release 1.5's RTL, and the same flow, checks and proofs as
release 1.5's on release 1.6's source; release 1.7's testbench with its
reset sweep, the sweep failing on release 1.1's RTL, and its synthesis and
flow through placement with the floorplan and pin order checks, its early
sign-off and the equivalence proofs of its synthesized and placed netlists;
release 1.8's testbench at the grade's clocks and the same flow, checks and
proofs on its own synthesis; and a parse of the documents. It took 10.7
minutes on a clean checkout of commit 662cb0e, with an empty HOME and only
the system directories on the PATH, beside a sign-off run, and 11.5
minutes on commit 6c1d8f0 with no other run on the machine. With ten
groups it took 19.4 minutes on a clean checkout of commit bf85aad in the
same way (20.4 minutes on commit 758ad34 and 19.9 on commit 496c2c6, each
beside a sign-off run). Its run on commit f10f67a failed in the layout group, whose
floorplan negative test found release 1.0's pins FIXED rather than PLACED
(mended in 496c2c6). Earlier runs took 7.1 minutes with nine groups on
commit 400849a (7.5 minutes on commit 41f2acf, 8.0 minutes with
eight groups on commit 365136e,
5.7 minutes with seven groups on commit 9a43e48,
7.0 minutes with six groups on commit cee6132, 10.4 minutes with five
on commit 7dbe924, 23.5 minutes on commit 9d3929e, when the groups ran one
after another). Its first run on commit 1e8a829 failed in the compact group,
whose placed netlist had no synthesis hints in its build folder, as
tools/README.rst describes.

    make signoff

rebuilds the block from a clean checkout to GDS, building release 1.0's
layout and the 1.2 GHz grade's side by side, writes the hand-off views
(GDS, final netlist, DEF, LEF abstract, Liberty for SS and FF, SPEF, SDC and
the pin order, in `build/late/views/`), runs the project's own checks on the
final layout, the whole sign-off run, and then the clock report (clock-tree
figures and hold cells by group, `make clock-report`) and the bench figures
below, which read the sign-off run's power table and netlist simulations.
It then applies the patches of `eco/` to a copy of the sources in
`build/eco/src`, synthesizes the patched RTL, runs the hash ECO on release
1.0's routed database (`build/eco/late/`), writes the same views from it into
`build/eco/late/views/`, runs the own checks, the home-register check and
the model's count of lost voxels, and the ECO's whole sign-off run. Last it
runs the own checks on the grade's layout (`build/g1200/late/`), its whole
sign-off run with `signoff/vfe_1200.toml`, its clock report and its bench
figures at 0.8333 ns. Last it runs the floorplan, pin order and own checks
on the compact layout (`build/compact/late/`), its whole sign-off run with
`signoff/vfe_compact.toml`, its clock report and its bench figures. Then
it does the same for release 1.4's layout (`build/spare/late/`, built beside
the compact one, with `signoff/vfe_spare.toml` and the spare check), and
last it applies the patches of `eco/release_1_4_1` to a copy of release
1.1's patched sources in `build/metal/src`, synthesizes them, runs the metal
fix on release 1.4's routed database (`build/metal/late/`), writes its views
and picture, runs the own checks, the spare check with the fix's report and
the whole sign-off run with `signoff/vfe_metal.toml`. Last it applies the
patches of `eco/release_1_5` on top of those in `build/lp/src`, synthesizes
them, builds release 1.5's layout in `build/lp/late/` with the settings of
`flow/settings/compact` and `flow/settings/lp`, and runs its floorplan, pin
order, own and spare checks, the spares' reach, its whole sign-off run with
`signoff/vfe_lp.toml`, its clock report and bench figures (`make
lp-TARGET` makes any target there). Beside it, it applies the patches of
`eco/release_1_6` on top of release 1.5's in `build/r16/src` and does the
same for release 1.6 in `build/r16/late/` with `signoff/vfe_r16.toml`
(`make r16-TARGET` makes `lp-TARGET` there). Last it applies the
patches of `eco/release_1_7` to a copy of release 1.1's patched sources in
`build/r17/src`, builds release 1.7's layout in `build/r17/late/` by
release 1.0's rules with `flow/settings/r17` (release 1.1's core and pin
file), and beside it release 1.8's in `build/r18/late/` by the grade's rules,
each from its own synthesis, and runs for each the floorplan, pin order and
own checks, its whole sign-off run with `signoff/vfe_r17.toml` or
`signoff/vfe_r18.toml`, its clock report and its bench figures (`make
r17-TARGET` and `make r18-TARGET` make any target of the flow there). `make
grade-TARGET` makes any target of the flow for the grade in `build/g1200`
(`make grade-synth`, `grade-place`, `grade-finish`), and `make
compact-TARGET` the same for the compact layout in `build/compact`, from
the ECO's synthesized netlist (`make compact-place`, `compact-finish`,
`compact-congestion-map`), and `make spare-TARGET` the same for release 1.4
in `build/spare` (`make spare-place`, `spare-finish`); `make spare-plan`
writes the spare plan again from release 1.3's build. The pin order, the LEF abstract, the Liberty views and the
SDC of each release are also committed, release 1.0's in `views/`, release
1.1's in `views/release_1_1/`, release 1.2's in `views/release_1_2/`
(whose pin order is release 1.1's), release 1.3's in `views/release_1_3/`,
release 1.4's, 1.4.1's, 1.5's and 1.6's in `views/release_1_4/`,
`views/release_1_4_1/`, `views/release_1_5/` and `views/release_1_6/`
(whose pin order is release 1.3's), release 1.7's and 1.8's in
`views/release_1_7/` and `views/release_1_8/` (whose pin order is release
1.1's), and each sign-off run holds them equal to the built ones. Release
1.0's floorplan places its pins from `views/vfe_top.pins`, and those of
releases 1.2, 1.7 and 1.8 from release 1.1's file. After
a layout that changes them,

    make committed-views eco-committed-views grade-committed-views compact-committed-views
    make spare-committed-views metal-committed-views lp-committed-views r16-committed-views
    make r17-committed-views r18-committed-views

copies the built ones there to be committed.

    make bench-figures

prints the lanes, cycles per point, point latency and crossing latency that the
sustained-load run of the testbench gave on the RTL and on the synthesized and
final netlists.

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, the ASAP7 kit of `$FLOW_HOME/platforms/asap7`
and Python with NumPy and docutils. `build/` is scratch; nothing in it is
committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | the project's models of the four SRAM types and of the clock gate |
| `model/`, `tb/` | the reference model and the self-checking testbench (both locked) |
| `constraints/` | SDC for the functional and scan-shift modes, with the clocks and port budgets of both speed grades |
| `flow/` | the layout stages from floorplan to hand-off, with settings by stage, the 1.2 GHz grade's in `flow/settings/g1200/`, the compact layout's in `flow/settings/compact/` and release 1.7's in `flow/settings/r17/`; the spare stage with its plan `flow/spare_plan.txt` and the metal fix of release 1.4.1 |
| `tools/` | everything that names the four tools: make includes and the synthesis script |
| `scripts/`, `tests/` | the project's own checks and their benches, the extra bench in `tests/bench/`, the hash analysis of release 1.1, and the spare plan, spare check and cone query of releases 1.4 and 1.4.1 |
| `signoff/` | the sign-off configurations of release 1.0, of the release 1.1 ECO, of the 1.2 GHz grade, of the compact layout and of releases 1.4 to 1.8, the bumps of each die, and the locked limits |
| `views/` | the committed hand-off views: pin order, LEF abstract, Liberty at SS and FF, SDC; release 1.1's in `views/release_1_1/`, release 1.2's in `views/release_1_2/`, release 1.3's in `views/release_1_3/`, and those of releases 1.4 to 1.8 in `views/release_1_4/`, `views/release_1_4_1/`, `views/release_1_5/`, `views/release_1_6/`, `views/release_1_7/` and `views/release_1_8/` |
| `eco/` | the release 1.1 patches to the RTL, the model, the testbench and the documents, and those of releases 1.4.1, 1.5, 1.6 and 1.7 in `eco/release_1_4_1/`, `eco/release_1_5/`, `eco/release_1_6/` and `eco/release_1_7/` |
| `doc/` | specification, interface, point schedule, design review, verification, integration notes and the release 1.1 ECO |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
