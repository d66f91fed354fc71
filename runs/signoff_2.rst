Sign-off run on a clean checkout
================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
e66f73d (the M8 grid), with an empty build folder. It synthesized the RTL,
ran every layout stage to GDS, wrote the hand-off views, ran the project's own
checks on the final layout and then the whole sign-off run, which took
19.7 minutes at eight cores and ended::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  rtl          7 of 7 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =========================  ===================
Figure                      Result                     Bound
==========================  =========================  ===================
setup slack, func, SS       +28.1 ps                   0
hold slack, func, SS / FF   +17.4 ps / +2.8 ps         0
setup slack, shift, SS      +5,586 ps                  0
port-register skew          22.4 ps (clk, SS)          46.9 ps
clock slew at TT            32.2 ps                    60 ps
static IR drop              VDD 1.57%, VSS 1.46%       2%
power, TT, workload         66.3 mW (48.3 mW SRAMs)    none
synthesized / placed cells  37,453 / 46,920            96,000 synthesized
utilization after routing   58.4%                      none
router / DRC markers        0 / 0                      0
lines / branches covered    99.8% / 98.9%              90% / 90%
mutants caught              28 of 30, 19 of 20         85% / 70%
cycles per point            80                         2,560 / lanes
latency min / max           106 / 106                  110, no spread
crossing latency            2                          exactly 2
==========================  =========================  ===================

Power and IR drop rest on the SRAMs' typical-only views and the assumed macro
powers, and every timing figure on an SRAM path rests on a typical-only view
with a 10% derate, so those figures are estimates. The DRC deck ran on 66 of
the die's 330 windows. The record check was not applicable because this run
wrote ``runs/signoff.csv``.

The project's own checks on the same final layout gave::

    scan_shift_mismatches 0        (3,850 bits through 17 chains)
    xstate_unknown_samples 0       (5,038 cycles)
    slvt_share_pct 6.1             (2,866 of 46,920 cells)
    broadcast_max_loads 16         (117 drivers)

The floorplan check stopped with an error on the routed DEF in that run (the
database's wire object had no ``getShapes``). It was mended to read the routed
layers from the DEF (commit 808b4c7), and on the same final DEF it then passed
every item, including signals on M2 to M7 and 17 chains holding all 9,750 scan
flops. A copy of that DEF with one segment moved to M8 failed it.

Run signoff-3
-------------

``make signoff`` was run again on a fresh clone of commit 77aa2ee, which
changes only the floorplan check and the CI target. The layout came out the
same, byte for byte in its DEF, and every figure equalled signoff-2's. All the
project's own checks passed, the floorplan check included, and the sign-off
run, now able to compare with ``runs/signoff.csv``, ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 20.4 minutes at eight cores.
