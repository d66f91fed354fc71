Releases 1.7 and 1.8
====================

Release 1.7 is release 1.1 with ``CTRL.enable`` cleared at E0 of
``lite_rst_n``, the change that release 1.6 makes to release 1.5, laid out
anew in the standard footprint at 1.0667 GHz. Release 1.8 is its 1.2 GHz
speed grade. The sign-off figures below come from run signoff-23 (``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6e545ed).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it was
   * - r17-1
     - The first layouts of releases 1.7 and 1.8 in the working tree, with
       the content of commit 6e545ed, and the sign-off checks slack,
       corners, clocks, sdc and electrical of both, and power, ir and size
       of release 1.7, each with ``--only`` in a folder of its own: all
       passed. Release 1.7: setup +25.6 ps at SS, hold +6.1 ps at FF,
       66.71 mW; release 1.8: setup +30.1 ps, hold +5.5 ps. The checks
       ``goals`` in the same run of release 1.7 failed, because the run
       measured none of the bench, area and power figures that the goals
       read.
   * - signoff-23
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       6e545ed, 151 min, make exit 0: SIGNOFF PASS for all ten
       configurations, ``vfe_r17`` and ``vfe_r18`` with 29 passed each, and
       every own check passing on the ten layouts. Release 1.7's and 1.8's
       routed DEFs, views and pictures equal r17-1's byte for byte, and the
       recorded figures of the eight earlier configurations equal
       signoff-22's.
   * - release-9
     - ``signoff run signoff/vfe_r17.toml --release`` in the same clone at
       7fad3c6, which records signoff-23's figures: SIGNOFF PASS, 30
       passed, record included, the report marked release with nothing
       left out.
   * - release-10
     - ``signoff run signoff/vfe_r18.toml --release`` in the same clone at
       7fad3c6, with its own output folder: SIGNOFF PASS, 30 passed, record
       included, the report marked release with nothing left out.

The reset fix on release 1.1
----------------------------

``eco/release_1_7`` holds release 1.6's three patches made again against
release 1.1's patched source: the same hunks of the RTL, of the
``lite_rst_n`` row of the interface and of the testbench, at release 1.1's
line numbers. ``make`` applies them to a copy of release 1.1's source in
``build/r17/src``, and release 1.8 takes the same copy with the grade's
clocks. Release 1.1's CTRL byte was cleared with the pitch and shift bytes
from the registered copy of ``lite_rst_n``, as in release 1.5, and release
1.1's hash patch touches none of the modules involved. The sweep of
``lite_rst_n`` around a header (*Euphrates-VFE verification*, section
Releases 1.7 and 1.8) stops at case 10 on release 1.1's RTL (``make
test-r17-bench``)::

    ERROR cycle 28781: tile ran with the reset configuration, not with the
    configuration written before the reset (sweep case 10, lite_rst_n low
    from edge 28429 to edge 28431, header from edge 28432, pt_tready high
    after lite ...

On release 1.7 all 108 cases pass, and on release 1.8 at 0.8333 ns all 108
cases pass too; in both, 63 headers were taken with the configuration
written before the reset, the latest at the first core clock edge after
E0, and 45 waited for CTRL = 1.

The layouts
-----------

Both are new layouts from their own synthesis, not ECOs on release 1.1's or
release 1.2's routed database. The change adds a port to the CTRL byte's
clear and moves one net, but synthesis and placement from a new netlist
would not keep release 1.1's cell places in any case, and the grade has no
ECO of its own to start from; a new run gives each release the flow that
signed its predecessor off. Release 1.7 uses release 1.0's settings with
``flow/settings/r17``, which fixes the core at 518 rows of 3,885 sites as
the grade does, so that a new netlist cannot resize the die, and places the
pins from release 1.1's committed pin order. Release 1.8 uses the grade's
settings, ``flow/settings/g1200``, which do the same. Both floorplans placed
922 pins from ``views/release_1_1/vfe_top.pins``, and each sign-off run
holds the built pin order equal to that file.

The flow's own figures after the ECO stage: release 1.7 setup +16.8 ps at
SS and hold +6.1 ps at FF; release 1.8 +24.4 ps and +1.2 ps. The detailed
route of each ended with 0 violations and 0 antenna violations.

Sign-off figures of signoff-23 against those of the release that each
replaces in its slot (the same run):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.1
     - Release 1.7
     - Release 1.2
     - Release 1.8
   * - Setup at SS (func, shift)
     - +37.6, +5,622 ps
     - +25.6, +5,595 ps
     - +25.8, +5,639 ps
     - +30.1, +5,639 ps
   * - Hold at SS, FF
     - +17.3, +4.5 ps
     - +13.2, +6.1 ps
     - +13.2, +3.7 ps
     - +19.4, +5.5 ps
   * - Port-register skew of ``clk`` at SS
     - 32.2 of 46.9 ps
     - 23.5 of 46.9 ps
     - 26.8 of 41.7 ps
     - 37.8 of 41.7 ps
   * - Power at TT
     - 66.43 mW
     - 66.71 mW
     - 72.49 mW
     - 72.28 mW
   * - IR drop, VDD and VSS
     - 1.25%, 1.14%
     - 1.25%, 1.16%
     - 1.39%, 1.32%
     - 1.36%, 1.28%
   * - Synthesized, placed, hold cells
     - 36,848, 41,828, release 1.0's 787 with the ECO's
     - 36,920, 41,601, 847
     - 38,068, 42,718, 624
     - 38,040, 42,664, 549
   * - SLVT share, broadcast drivers and most loads
     - 4.3%, 117, 16
     - 4.9%, 108, 16
     - 6.3%, 115, 16
     - 9.4%, 114, 15
   * - Mean ``clk`` insertion at SS, clock power
     - 258.4 ps, 3.64 mW (release 1.0's tree)
     - 253.3 ps, 3.99 mW
     - 252.6 ps, 4.24 mW
     - 257.7 ps, 4.11 mW
   * - SRAM clock pins ahead of their registers at FF
     - 37.8 to 77.9 ps (release 1.0's tree)
     - 39.6 to 54.9 ps
     - 31.7 to 59.8 ps
     - 40.7 to 66.8 ps

Release 1.1's clock figures are those of release 1.0's layout, whose tree
the hash ECO keeps. Every SRAM clock pin of releases 1.7 and 1.8 leads its
registers by more than the 36 ps that the specification asks, where release
1.2 has one at 31.7 ps. The make log's
verdict lines of signoff-23::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r16: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r17: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_r18: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the pin order checks of releases 1.7 and 1.8::

    ok   pin_order: build/r17/late/views/vfe_top.pins keeps the order and layers of views/release_1_1/vfe_top.pins (north 213, south 133, west 288, east 288)
    ok   pin_order: build/r18/late/views/vfe_top.pins keeps the order and layers of views/release_1_1/vfe_top.pins (north 213, south 133, west 288, east 288)

.. figure:: layout_1_7.png
   :alt: routed layout of release 1.7

   Release 1.7, run signoff-23 (``make r17-layout-image``, copied from
   ``build/r17/late/layout.png``).

.. figure:: layout_1_8.png
   :alt: routed layout of release 1.8

   Release 1.8, run signoff-23 (``make r18-layout-image``, copied from
   ``build/r18/late/layout.png``).

Not checked
-----------

The sweep's check that the point stream stays closed has failed only on a
broken copy of the bench, as for release 1.6. Release 1.8's sweep runs at
the grade's clock periods with zero delay. Release 1.7's setup slack at SS
is 12 ps under release 1.1's. Its worst path runs from the input's data
register to the quantizer's ``diff_y_q`` (+25.6 ps), and the next ones
through two lane multipliers (+33.4 and +35.2 ps, run r17-1); they were not
traced against release 1.1's paths.
