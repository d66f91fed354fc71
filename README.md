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

![Routed layout of runs signoff-2 and signoff-3](runs/layout.png)

**Status: SIGNOFF PASS.** `make signoff` on a clean checkout of commit
77aa2ee (run signoff-3) ended SIGNOFF PASS with 29 checks passed and five not
applicable (no freeze, no antenna rules in the kit, no rebuilt views, no
hardened levels, no listed faults), and every one of the project's own checks
passed on the same layout (see runs/signoff_2.rst). No item is open, so there
is no `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 7c5c0ba, unchanged since, with a
die of 213.03 x 142.02 um (core 209.79 x 139.86 um) at 53.15% starting
utilization of 37,453 synthesized cells (5,764 um2) and 9,831 um2 of SRAMs.

## Targets and results

Figures from run signoff-3 (commit 77aa2ee), whose layout and figures equal
those of signoff-2 (commit e66f73d), and the project's own checks on that
layout. SRAM paths, power and IR drop rest on typical-only SRAM
views and the assumed macro powers, so they are estimates.

| Target | Specification | Result |
|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.9375 ns, setup slack >= 0 | +28.1 ps (func), +5,586 ps (shift) |
| hold at SS and FF | slack >= 0, 8 ps uncertainty | +17.4 ps at SS, +2.8 ps at FF |
| port budgets, 5% OCV, uncertainty | as the limits | sdc and clocks checks passed, port-register skew 22.4 ps |
| cycles per point at 32 lanes | 80 (13.3 M points/s) | 80 |
| point latency | at most 110, identical for every point | 106 for every point |
| crossing-bus latency | exactly 2 cycles | 2 |
| SLVT share | at most 32% of cells | 6.1% (own check) |
| broadcast and lane-control loads | at most 16 after routing | 16 at most, 117 drivers (own check) |
| outline | 3:2, long side east-west, 53% at start | 213.03 x 142.02 um die, 53.15% at floorplan, 58.4% routed |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, nothing above M7 |
| static IR drop | 2% per rail | 1.57% VDD, 1.46% VSS |
| size | about 48,000 cells planned | 37,453 synthesized, 46,920 placed with hold and repair cells |
| DRC, LVS | no marker beyond a stock block's | 0 markers on the deck's 66 windows, LVS passed |
| coverage | 90% of lines and branches | 99.8% and 98.9% |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 |
| scan | full scan, 16 chains on clk, one on lite_clk | 17 chains, 9,750 flops, shift simulation clean (own check) |
| power, TT, sustained workload | none | 66.3 mW, 48.3 mW of it in the SRAMs |

The planned size of 48,000 cells was 22% high: the first synthesis counted
37,453, and the outline was sized from that count.

## Known limits

- The SRAMs have typical-only timing views and no layout in the kit's GDS, so
  SRAM path timing, power and IR drop are estimates and the SRAMs are black
  boxes in DRC and LVS. The sign-off DRC deck checks 66 of the die's 330
  windows in a run.
- IR drop leaves 0.43% of margin on VDD at the assumed SRAM powers in run
  signoff-3, and 0.65% in run grid-3, whose grid has 1 um M8 straps and adds no
  M8 marker. The grid's via arrays under wide straps break the AUX.2 rules of
  V2 to V7 at most of their cuts, rules that stock blocks break too and that
  sign-off does not judge (see runs/m8_spacing.rst).
- The cloning stage makes 107 copies of the broadcast and lane-control
  registers, most of them for the accumulator-clear bit, which reaches 1,024
  gate inputs. Equivalence of the cloned netlist is proved by the sign-off
  run, not by the project's CI proofs, which stop at global placement.
- Of the 5,615 hold cells of the signed-off layout, 3,545 drive a scan input
  directly, because the chains are stitched by location, not by clock leaf.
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
checks and a parse of the documents. It takes about seven minutes on a clean
checkout.

    make signoff

rebuilds the block from a clean checkout to GDS, writes the hand-off views
(GDS, final netlist, DEF, LEF abstract, Liberty for SS and FF, SPEF, SDC and
the pin order, in `build/late/views/`), runs the project's own checks on the
final layout and then the whole sign-off run. The pin order, the LEF abstract,
the Liberty views and the SDC are also committed in `views/`, and the sign-off
run holds them equal to the built ones. After a layout that changes them,

    make committed-views

copies the built ones there to be committed. After a whole sign-off run,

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
