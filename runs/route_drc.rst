First routed layouts and their DRC markers
==========================================

The placed database of the first placement (see *First placement at the slow
corner*) was taken through the clock trees, global and detailed routing,
extraction and the GDS merge. Every stage runs in under a minute at eight
threads, so each fix below was judged on a complete route. The DRC figures are
the sign-off command's KLayout deck, which runs on 66 of the die's 330 windows
in each run and does not count the 17 rules that stock blocks also break.

Run route-1: SRAM straps 1.6 um wide
------------------------------------

The detailed router finished with no marker, setup slack at SS was +32.5 ps
and hold slack at FF +5.8 ps. The deck reported rule M6.W.2 (M6 wider than
0.64 um) 97 times, all over the SRAMs::

    M6.W.2  VIA56_20_1_80_340 at (147.8, 25.1) over F1, M6 pad 1.57 um tall

The via stacks from the M5 stripes up to the 1.6 um M8 straps over the macros
leave an M6 landing pad as wide as the strap. The M8 straps over the SRAMs
were narrowed to 0.544 um, so that the pads stay under the 0.64 um limit.

Run route-2: SRAM straps 0.544 um, signals on M1 to M7
------------------------------------------------------

M6.W.2 was gone. One marker of another rule remained::

    rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (101.96, 84.11)

The marker lies inside OR2x2_ASAP7_75t_R instance ``_58627_``. The router had
laid signal wires on M1 over the cells (162,000 M1 segments in the DEF), and a
wire that merged with the cell's M1 next to its own V0 cut changed the M1
width there. Signal routing was moved to M2 to M7, which stays inside the
specification's M1 to M7 and leaves M1 to the cells' pin shapes.

Run route-3: signals on M2 to M7
--------------------------------

The block routed again with no router marker and no overflow, and the deck
found no marker outside the rules that stock blocks break too. The other
sign-off figures of this layout are in *First complete sign-off run*.

========  =========  ===========  ==========  ========  ==============
Run       Setup SS   Hold FF      Overflow    Router    Deck markers
========  =========  ===========  ==========  ========  ==============
route-1   +32.5 ps   +5.8 ps      0           0         97 (M6.W.2)
route-2   +46.3 ps   +5.0 ps      0           0         1 (V0.M1.AUX.3)
route-3   +29.9 ps   +3.3 ps      0           0         0
========  =========  ===========  ==========  ========  ==============

The setup and hold figures of route-1 are the flow's own extracted timing; those
of route-2 and route-3 are the sign-off command's. The deck saw a fifth of the die in each
run, so a marker outside those windows would not have been found.
