Release 1.6
===========

Release 1.6 is release 1.5 with ``CTRL.enable`` cleared at E0 of
``lite_rst_n``. The same change of the project derates the SRAMs' setup and
hold checks by 10%, in both modes and for every configuration, and writes
each Liberty view's own corner into its header, so every release was laid
out again. The sign-off figures below come from run signoff-22 (``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5ad2b0f),
whose layouts and figures are byte for byte those of run signoff-21 on
commit f10f67a.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it was
   * - derate-1
     - ``make signoff`` in the working tree at commit 6c0ae6d (seven
       configurations, release 1.6 not yet in it), stopped during
       ``vfe_spare``'s sign-off. Every release laid out again with the
       derated checks; failures listed below.
   * - r16-1
     - Release 1.6's first layout and the sign-off checks slack,
       electrical, power and clocks: all passed (setup SS +40.8 ps, hold
       +4.2 ps, 44.89 mW).
   * - g1200-eco
     - The 1.2 GHz grade's ECO stage again on derate-1's routed database,
       with each delay cell at its load pin: electrical and slack passed.
   * - signoff-20
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       d6b8cbf: ``vfe`` SIGNOFF PASS (29 passed), ``vfe_eco`` failed its
       frozen check on the names of the removed cells (4 unlisted, 6
       stale). Stopped, because release 1.4's power check on the same
       layout (a trial) had read 67.32 mW against the 67 mW goal.
   * - spare-32
     - Release 1.4 with leaves filled up to 32 sinks: electrical, slack,
       power and clocks passed, 66.55 mW.
   * - signoff-21
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       f10f67a, 205 min: SIGNOFF PASS for ``vfe`` (29 passed), ``vfe_eco``
       (30), ``vfe_1200`` (29), ``vfe_compact`` (29), ``vfe_spare`` (29),
       ``vfe_metal`` (30), ``vfe_lp`` (29) and ``vfe_r16`` (29). Every own
       check passed but the spare check on release 1.5's layout (47 spare
       flops behind a pair of inverters on the scan enable), a fault of the
       check mended in 758ad34, after which it passes there.
   * - release-8
     - ``signoff run signoff/vfe_r16.toml --release`` in the same clone at
       07bdd52: SIGNOFF PASS, 30 passed, record included.
   * - signoff-22
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       5ad2b0f, 207 min, make exit 0: SIGNOFF PASS for all eight
       configurations with the same counts as signoff-21, and every own
       check passing on the eight layouts, the spare check on release 1.5's
       layout among them. Every routed DEF, layout picture, clock report,
       fanout log and ``runs/signoff.csv`` equals signoff-21's byte for
       byte, and each report's figures equal signoff-21's but the run
       times.

The verdict and spare check lines of signoff-22's make log::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: 822 cells, 0 used, 822 left, 44 islands, 6 lite_clk flops
    spares: plan met
    SIGNOFF PASS vfe_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: 822 cells, 5 used, 817 left, 44 islands, 6 lite_clk flops
    spares: plan met
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    spares: 822 cells, 0 used, 822 left, 44 islands, 6 lite_clk flops
    spares: plan met
    SIGNOFF PASS vfe_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: 822 cells, 0 used, 822 left, 44 islands, 6 lite_clk flops
    spares: plan met
    SIGNOFF PASS vfe_r16: 29 passed; not applicable: frozen, antenna, levels, faults, record

The reset fix
-------------

In releases 1.0 to 1.5 the CTRL byte was cleared with the pitch and shift
bytes, at the ``lite_clk`` edge after E0, from the registered copy of the
reset. The input registers ``pt_tready`` from ``enable`` a cycle ahead, and a
header copies the pitches and shifts in the cycle after its handshake, so a
header taken at E0 + 2 or E0 + 3 opened a tile with the pitches and shifts at
0. ``eco/release_1_6/reset_rtl.patch`` gives the CTRL byte ``lite_rst_n``
itself as its clear, so ``enable`` is 0 from E0, ``pt_tready`` is low from
E0 + 1 on, and the last header that IDLE can take, at E0 + 1, copies the
configuration at E0 + 2, before the other registers clear. The bench's
sweep of ``lite_rst_n`` around a header (*Euphrates-VFE verification*,
section Release 1.6) stops at case 10 on release 1.5's RTL::

    ERROR cycle 28781: tile ran with the reset configuration, not with the
    configuration written before the reset (sweep case 10, lite_rst_n low
    from edge 28429 to edge 28431, header from edge 28432, pt_tready high
    after lite ...

and passes all 108 cases on release 1.6's. Releases 1.0 to 1.5 keep the
fault.

The derated SRAM checks
-----------------------

``-cell_delay`` had scaled only the SRAMs' arc delays. ``-cell_check`` with
1.10 early and late makes both the setup and the hold value of every SRAM
input 55 ps, which a flop-to-``fakeram7_256x34`` path in the static timer
showed (setup 50 to 55 ps, hold 50 to 55 ps; with the global derates alone
both stay at 50). Synthesis reads the same SDC, so every netlist changed a
little (release 1.0: 37,452 cells against 37,453), and with it the cell
names and the layouts.

derate-1 found three faults of the project, none of the design:

- Release 1.0 placed its pins by region and order from the netlist, and the
  new netlist moved 744 of its 922 pins by 0.19 to 0.96 um along their
  edges, whole groups in order, and release 1.1's with them. Release 1.0's
  floorplan now places them from its committed pin order, as the grade
  does from release 1.1's; the rebuilt pin order and LEF abstract equal the
  committed ones byte for byte.
- ``vfe_eco``'s frozen check listed the cells that the hash ECO removes by
  their former names (11 removals unlisted, 7 names stale). The ECO's own
  report now gives 36 removed cells, which the list names.
- ``vfe_1200`` failed electrical on 19 pins at SS, delay cells of the ECO
  stage with up to 0.44 ns of slew (limit 0.32 ns). The derate had brought
  F0's data inputs under the stage's 6 ps hold target, and each cell was
  placed at the macro's lower-left corner, up to 72 um below its pin. The
  stage now places a delay cell at its load pin; on derate-1's routed
  database the same 282 cells passed electrical and slack (g1200-eco).

Every other check of ``vfe``, ``vfe_eco``, ``vfe_1200`` and ``vfe_compact``
in derate-1 passed, except ``rebuilt``, whose views were not yet
committed.

Sign-off figures of signoff-22 (equal to signoff-21's) against each
release's own release run:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Release
     - Setup SS, before and now
     - Hold FF, before and now
     - Power TT, before and now
     - Hold cells, now
   * - 1.0
     - +32.6, +37.6 ps
     - +5.0, +4.3 ps
     - 66.36, 66.43 mW
     - 787
   * - 1.1
     - +32.6, +37.6 ps
     - +5.0, +4.5 ps
     - 66.36, 66.43 mW
     - as release 1.0, with the ECO's
   * - 1.2
     - +27.7, +25.8 ps
     - +3.9, +3.7 ps
     - 72.42, 72.49 mW
     - 624
   * - 1.3
     - +42.1, +42.9 ps
     - +5.0, +4.7 ps
     - 66.49, 66.56 mW
     - 758
   * - 1.4
     - +31.9, +42.0 ps
     - +3.9, +4.3 ps
     - 66.74, 66.55 mW
     - 986
   * - 1.4.1
     - +32.0, +42.0 ps
     - +4.0, +4.3 ps
     - 66.74, 66.55 mW
     - 986
   * - 1.5
     - +44.5, +42.7 ps
     - +3.7, +2.9 ps
     - 43.73, 44.38 mW
     - 915
   * - 1.6
     - new, +40.8 ps
     - new, +4.2 ps
     - new, 44.89 mW
     - 815

The Liberty views
-----------------

``write_timing_model`` takes the nominal process, voltage and temperature
and the voltage map from the library read last, the SRAMs' typical views,
so the SS and FF views of every release named 0.70 V and 25 C. The view
step now copies the four fields from the corner's own cell library and
fails if one is missing::

    nom_process : 1;
    nom_temperature : 0;
    nom_voltage : 0.77;

    voltage_map("VDD", 0.77);

(release 1.6's FF view). Every release's views were committed anew from the
layouts of this change and are held by each configuration's rebuilt check.

Not checked
-----------

The sweep's check that the point stream stays closed has failed only on a
broken copy of the bench. The fix was not tried on release 1.0 to 1.5's
RTL, which keep the fault. The derate's effect on each path was not
traced beyond the worst paths of each configuration.
