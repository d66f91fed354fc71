Power grid with an M8 layer
===========================

The first complete sign-off run (see *First complete sign-off run*) failed its
static IR check on both rails. The power was that of the sustained-load
workload at TT, 66.2 mW of which 48.3 mW in the SRAMs, and the supply entered
only at the SoC's bumps::

    fail drop/VDD: 10.025 % (at most 2), 70.2 mV at _41333_ (208.737, 21.33)
    fail drop/VSS: 13.447 % (at most 2), 94.1 mV at u_crossing.stage1_q[86] (2.403, 7.56)

The grid had M1 and M2 rails, M9 straps 1.6 um wide at a 5.4 um pitch reached
from the rails by stacked vias, and M8 only over the SRAMs. A bump feeds the
three M9 straps under its pad, and every other M9 strap could reach a bump only
sideways through the 18 nm rails. Both worst points lie at corners of the die
beyond the outermost bump column of their net, which is at x = 169 um for VDD
and at x = 44 um for VSS.

Grid
----

M8 now runs across the whole core, over the SRAMs too, in straps that lie in
the gaps between rails. Rail centres are 0.27 um apart, the via stack of each
rail has an M8 pad 0.04 um tall on the rail, and M8 below 0.5 um width needs
0.04 um of spacing. A strap in a gap can therefore be at most
0.27 - 0.04 - 2 x 0.04 = 0.15 um wide. The straps are 0.144 um wide and keep
0.043 um from the pads on both sides, so the stacks of both nets pass beside
them and every rail keeps its stacks to M9 (10,462, as before). Each strap
meets each M9 strap of its net through one row of 14 cuts at the 0.114 um
pitch.

Straps centred on a rail of their own net were tried first. The grid generator
then drops the stacks of that rail (PDN-0178), which has no other way up, and
stops with PDN-0179. With a strap on the rail joined to it directly, the rail
gets a single stack in the middle of each row segment.

The straps fill two of every three gaps, VSS then VDD, which gives each net
one strap every 0.81 um. The third gap is left empty for M6. Over the SRAMs
the M5 stripes on the M4 supply pins rise to these straps, and the SRAMs' own
M8 straps are gone. The M6 pads of these 11,084 stacks are 0.134 um tall, well
under the 0.64 um of rule M6.W.2. The M9 straps did not move, and the bump
points of the sign-off configuration stay as they were.

Two other arrangements were estimated by rebuilding only the grid on the
routed database of the first sign-off run and solving it as the sign-off
command does. With the M8 layer cut out around each SRAM, as the old SRAM grid
did, the drop was 3.0% on VDD and 2.8% on VSS. The north band (H0, H1, AL and
the channels between them) and WA and WB then had no horizontal path, and AL
and WA were the worst points at about 20 mV. With straps in two gaps of every
four, the drop was 1.7% and 1.8%, too close to the limit.

Results
-------

grid-1 had a strap in every gap, and grid-2 is the grid as built. Slack is the
flow's own figure after routing, in ps, at SS for setup and at FF for hold.
Excess is the number of tracks by which global routing ended over its adjusted
capacity, with free tracks left on every edge in all three runs. The last
column counts the M6 wires that cross F0 from side to side, which the nets of
F1 to F3 use.

=========  ================  ================  ======  =====  ======  ==========  ============
Run        IR drop VDD       IR drop VSS       Setup   Hold   Router  Excess      M6 over F0
=========  ================  ================  ======  =====  ======  ==========  ============
before     10.0% (70.2 mV)   13.4% (94.1 mV)   +25.9   +0.7   0       213 tracks  145
grid-1     1.17% (8.2 mV)    1.13% (7.9 mV)    +21.4   +1.8   0       284 tracks  0
grid-2     1.57% (11.0 mV)   1.46% (10.2 mV)   +17.2   +4.8   0       197 tracks  70
=========  ================  ================  ======  =====  ======  ==========  ============

grid-1 had the lower drop, but its stacks over the SRAMs left no M6 track
across them, and the router took the nets of F1 to F3 around F0. grid-2 keeps
half of those crossings and 0.43% of margin on VDD. The worst points of grid-2
are the same two corners as before::

    pass drop/VDD: 1.5723 % (at most 2), 11 mV at clkbuf_leaf_128_clk (208.008, 21.33)
    pass drop/VSS: 1.4553 % (at most 2), 10.2 mV at clkbuf_leaf_57_clk (11.934, 8.1)

On grid-2 the sign-off command's grid, routing and drc checks passed, with no
router marker, no open or short and no deck marker outside the rules that stock
blocks break too. Its slack check gave +28.1 ps of setup at SS and +2.8 ps of
hold at FF, against +29.9 ps and +3.3 ps before. The placement stages took
28 s, clock tree, routing and finish 87 s, the power and IR checks 7 to
8.5 minutes and the grid, routing and drc checks 10 minutes, at eight threads.

Not checked
-----------

The whole sign-off run was not repeated. The DRC deck saw 66 of the die's 330
windows. In rules that the sign-off command does not judge, it found 4,802
M8.S.6 markers, all at the 0.043 um gaps between the rail stacks' M8 pads and
the straps, and 42 M8.S.8 markers, none of which were there before. Current
density was not checked, since ASAP7 gives no limit. The drop rests on the
assumed SRAM powers and on the typical corner only.
