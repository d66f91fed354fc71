# Euphrates-VFE

Euphrates-VFE is the sparse voxel feature encoder of an automotive lidar SoC.
It takes lidar points binned by scene tile on a 64-bit AXI4-Stream, assigns
each point to a voxel through a mod-511 hash table, runs a two-layer INT8 point
MLP on 32 multiply-accumulate lanes and max-pools the result into the voxel's
64 features. At the end of each tile it sends the voxel list, the features and
the slot-to-voxel map to the sparse convolution engine on a 128-bit
AXI4-Stream. It is one flat ASAP7 block with nine SRAMs, closed at 1.0667 GHz
(0.9375 ns) at SS (0.63 V, 100 C), and it carries the camera ISP's 288-bit
stream across the die in two flop stages.

![Routed layout of release 1.0, run signoff-5](runs/layout.png)

**Release 1.0: commit 38e538e, SIGNOFF PASS.** `make signoff` on a clean
checkout of commit eb47815 (run signoff-5) ended SIGNOFF PASS with 29
checks passed and five not applicable, and every one of the project's own
checks passed on the same layout. The sign-off command's release run
(`signoff run signoff/vfe.toml --release`, run release-1) then passed all 30
checks that apply, on the same checkout at commit 38e538e, which adds only the
recorded figures of signoff-5. Nothing is open, so there is no
`signoff/pending`. The runs are recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). After the release, the three
mutants that survive the bench were proved equivalent to the design, with no
change to the RTL or the layout, and `make signoff` on a clean checkout of
commit ac338eb (run signoff-6, [runs/signoff_6.rst](runs/signoff_6.rst))
passed again with every figure equal to release-1's. On commit 9d3929e, the
last of that work, `make signoff` on a clean checkout in the working area
(run signoff-7, [runs/signoff_7.rst](runs/signoff_7.rst)) ended SIGNOFF PASS
with 30 checks passed, the lock check among them, the same figures and the
same layout picture.

**RTL freeze.** The RTL is frozen at commit 7c5c0ba. Since then only its
assertions changed (commit 956b7cf), to wait for the reset of their domain,
and the synthesized netlist is the same byte for byte. The die is 213.03 x
142.02 um (core 209.79 x 139.86 um), 53.15% starting utilization of 37,453
synthesized cells (5,764 um2) and 9,831 um2 of SRAMs, and the locked limits
hold it fixed.

The block is handed to chip integration with the views of `make signoff` and
the notes in [doc/integration.rst](doc/integration.rst). The tools that the
flow needs, with their versions and the step each runs, are in
[tools/README.rst](tools/README.rst).

## Targets and results

Figures from run signoff-5 (a clean checkout of commit eb47815), the
release run release-1 on the same layout, and the project's own checks on that
layout. Run signoff-7 (a clean checkout of commit 9d3929e) gave the same
figures. SRAM paths, power and IR drop rest on typical-only SRAM views and the
assumed macro powers, so they are estimates.

| Target | Specification | Result |
|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.9375 ns, setup slack >= 0 | +32.6 ps (func), +5,574 ps (shift) |
| hold at SS and FF | slack >= 0, 8 ps uncertainty | +18.7 ps at SS, +5.0 ps at FF |
| port budgets, 5% OCV, uncertainty | as the limits | sdc and clocks checks passed, port-register skew 32.4 ps of 46.9 |
| cycles per point at 32 lanes | 80 (13.3 M points/s) | 80 on the RTL, the synthesized and the routed netlist |
| point latency | at most 110, identical for every point | 106 for every point, on all three |
| crossing-bus latency | exactly 2 cycles | 2, on all three |
| SLVT share | at most 32% of cells | 4.5% (own check) |
| broadcast and lane-control loads | at most 16 after routing | 16 at most, 117 drivers (own check) |
| outline | 3:2, long side east-west, 53% at start, fixed at RTL freeze | 213.03 x 142.02 um die (30,254.5 um2), 53.15% at floorplan, 57.4% routed |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, nothing above M7 |
| static IR drop | 2% per rail | 1.24% VDD, 1.20% VSS |
| size | about 48,000 cells planned | 37,453 synthesized, 42,223 placed, 799 of them hold cells |
| DRC, LVS | no marker beyond a stock block's | 0 markers on the deck's 66 windows, none on M8, LVS passed |
| coverage | 90% of lines and branches | 99.8% and 98.9% |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors proved equivalent (own proofs) |
| scan | full scan, 16 chains on clk, one on lite_clk | 17 chains, 9,750 flops, shift simulation clean (own check) |
| reset | no control output unknown after reset | none on the RTL, the synthesized and the final netlist (own check) |
| power, TT, sustained workload | none | 66.4 mW, 48.3 mW of it in the SRAMs |

The clock report of the same layout (`make clock-report`) gives a mean
insertion of 246.3 ps for `clk` and 254.3 ps for `lite_clk` at SS (149.0 and
143.8 ps at FF), 25.1 ps of skew across the lane array at SS, SRAM clock pins
38.9 to 57.8 ps ahead of the registers that drive them at FF, where hold needs
36 ps, and 3.5 mW of clock network power. The required figures are derived
beside the measured ones in the specification's clock tree section
([doc/plan.rst](doc/plan.rst)).

The planned size of 48,000 cells was 22% high: the first synthesis counted
37,453, and the outline was sized from that count. The first signed-off layout
(run signoff-3) had 5,618 hold cells, 3,754 of them on scan inputs; the chains
are now stitched in the order of the clock leaves, and the causes of the rest
are in [runs/closure.rst](runs/closure.rst).

## What is closed and what is open

Every check of the sign-off command passed in signoff-5 and release-1, and
every own check passed on the same layout: the floorplan and chain check, the
scan shift simulation through all 17 chains, the four-state reset simulation
on the RTL and on both netlists, the SLVT share and the broadcast loads.
Nothing is open in the sign-off. The following limits stand, and are listed
with their cause in [doc/verification.rst](doc/verification.rst) and in the
run records, and the last of them is an open case of the design review:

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
- A full drain takes 1,791 cycles, not the 1,700 first planned, and
  unaligned compact patches can lose voxels to the probe cap. The testbench's
  other weaknesses are listed in doc/verification.rst.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, then
synthesis and the flow through global placement with its clones and chains,
the floorplan check and its negative test, the early sign-off of the placed
design, the equivalence proofs of the synthesized netlist and of the netlist
after global placement, the four-state reset checks of the RTL, the stitched
netlist and the synthesized netlist, the negative tests of the project's own
checks, the sequential proofs of the surviving mutants with their negative
cases, and a parse of the documents. It took 23.5 minutes on a clean checkout
of commit 9d3929e, with an empty HOME, only the system directories on the
PATH and run signoff-7 sharing the machine (25.3 minutes on commit 0e6df0c,
18.6 minutes on commit ac338eb before the proof of mutant 1).

    make signoff

rebuilds the block from a clean checkout to GDS, writes the hand-off views
(GDS, final netlist, DEF, LEF abstract, Liberty for SS and FF, SPEF, SDC and
the pin order, in `build/late/views/`), runs the project's own checks on the
final layout, the whole sign-off run, and then the clock report (clock-tree
figures and hold cells by group, `make clock-report`) and the bench figures
below, which read the sign-off run's power table and netlist simulations. The
pin order, the LEF abstract, the Liberty views and the SDC are also committed
in `views/`, and the sign-off run holds them equal to the built ones. After a layout that changes them,

    make committed-views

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
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout stages from floorplan to hand-off, with settings by stage |
| `tools/` | everything that names the four tools: make includes and the synthesis script |
| `scripts/`, `tests/` | the project's own checks and their benches |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `views/` | the committed hand-off views: pin order, LEF abstract, Liberty at SS and FF, SDC |
| `doc/` | specification, interface, point schedule, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
