Release 1.0
===========

Release 1.0 is commit 38e538e. Its layout is the one of commit eb47815, whose
clean-checkout sign-off run is signoff-5; 38e538e adds only the figures that
run recorded in ``runs/signoff.csv``. Both runs were made in one fresh clone,
with an empty build folder linked to a cache folder:

======================================================  ==============  =========
Command                                                 Run             Time
======================================================  ==============  =========
``make signoff SIGNOFF_FLAGS=--record`` (at eb47815)    signoff-5       21.7 min
commit of ``runs/signoff.csv`` in the clone (38e538e)
``signoff run signoff/vfe.toml -j 8 --release``         release-1       19.2 min
======================================================  ==============  =========

signoff-5 synthesized the RTL, ran every layout stage to GDS with the ECO
stage, wrote the views, ran the project's own checks, the whole sign-off run,
the clock report and the bench figures. It ended::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  clocks       16 of 16 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1054 s
            note: 38607 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1104 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

release-1 ran the whole sign-off again on the same build, with the release
bars and the record check against the committed figures. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. Every figure
equalled signoff-5's.

The project's own checks on the final layout of signoff-5 gave::

    floorplan check: passed        (floorplan, and the final DEF: pins, layers, 17 chains)
    scan_shift_mismatches 0        (3,850 bits through 17 chains)
    xstate_unknown_samples 0       (RTL, synthesized and final netlist, 5,038 cycles each)
    slvt_share_pct 4.5             (1,892 of 42,223 cells)
    broadcast_max_loads 16         (117 drivers)

and the bench figures of the sustained workload (``make bench-figures``)::

    figure                 rtl   synth   final
    lanes                   32      32      32
    cycles_per_point        80      80      80
    latency_min            106     106     106
    latency_max            106     106     106
    crossing_latency         2       2       2

The netlist runs are the sign-off gatesim check's, zero delay, with the
project's SRAM models and no SDF, from three random starts and from all ones.

Figures
-------

==========================  =============================  ===================
Figure                      Result                         Bound
==========================  =============================  ===================
setup slack, func, SS       +32.6 ps                       0
hold slack, SS / FF         +18.7 ps / +5.0 ps             0
setup slack, shift, SS      +5,574 ps                      0
port-register skew          32.4 ps (clk, SS)              46.9 ps
static IR drop              VDD 1.24%, VSS 1.20%           2%
power, TT, workload         66.4 mW (48.3 mW SRAMs)        none
die area                    30,254.5 um2                   30,250 to 30,260
synthesized / placed cells  37,453 / 42,223                96,000 synthesized
standard-cell area          6,944 um2                      none
utilization after routing   57.4%                          none
router / DRC markers        0 / 0                          0
lines / branches covered    99.8% / 98.9%                  90% / 90%
mutants caught              28 of 30, 19 of 20             85% / 70%
cycles per point            80                             2,560 / lanes
latency min / max           106 / 106                      110, no spread
crossing latency            2                              exactly 2
==========================  =============================  ===================

The stock markers of the DRC deck, which the sign-off does not judge, fell
from 48,306 in signoff-3 to 38,607 on the same number of windows (the windows
are drawn by the sign-off command, so they differ between layouts):

==============  =========  =========
Rule            signoff-3  signoff-5
==============  =========  =========
M8.S.6          4,802      0
M8.W.2          7,249      0
M8.S.8          42         0
V7.M8.AUX.2     7,798      3,256
V6.M7.AUX.2     0          6,972
V5.M6.AUX.2     10,707     10,799
V2.M3.AUX.2     7,046      6,972
other rules     10,662     10,608
all             48,306     38,607
==============  =========  =========

The clock report of the same layout is in *Euphrates-VFE specification*, section
Figures, and its hold cells by group in section Hold cells.

Not run or not judged
---------------------

- The DRC deck ran on 66 of the die's 330 windows in each run, drawn by the
  sign-off command. The SRAMs are black boxes in DRC and LVS, because the kit
  has no layout for them.
- SRAM timing, power and IR drop rest on typical-only views and on the
  assumed macro powers, so they are estimates. The activity for power comes
  from a simulation without cell delays, so glitch power is left out.
- The sign-off comparison of the final netlist with the RTL proved all but
  721 of its 30,931 compare points, the lane product registers among them,
  and compared those over 20,000 random cycles.
- No timed gate-level simulation was run.
- The mutants check leaves three survivors, which are discussed in
  *Euphrates-VFE verification*, section Mutants that survive. At the release
  none of them had a test or a proof of equivalence. All three were proved
  equivalent to the design from reset afterwards, with no change to the RTL
  or the layout.
