M8 spacing of the power grid
============================

The layout of run signoff-3 passed the sign-off DRC, but among the markers of
rules that stock blocks break too, which the sign-off does not judge, its 66
windows held 4,802 M8.S.6, 7,249 M8.W.2, 7,798 V7.M8.AUX.2 and 42 M8.S.8
markers. Neither the kit's cells nor the SRAM abstracts draw M8, so all of them
came from the block's own grid. The SoC's grid lands on M8 and M9 over the
block, and integration would see these markers as errors.

Cause
-----

Listed against the grid's shapes, the markers fell into four classes.

- M8.S.6 lay between the M8 pad, 0.394 x 0.04 um, that each M2-M9 stack left
  on its rail and the M8 strap in the gap beside it, 0.043 um away. An edge
  0.12 to 0.5 um long needs 0.12 um of spacing. Of the 4,802 markers, 4,749 lay at the stacks under the
  middle of an M9 strap and 53 at the one-column stacks where rails end at F0's
  halo (x = 121.0 to 121.4 um).
- M8.W.2 marked the two long edges of the same pads. A pad 0.04 um tall is
  under the 0.06 um that the deck asks of M8 shorter than 0.4 um.
- V7.M8.AUX.2 marked every V7 cut, 7,073 in the rail stacks and 725 in the
  SRAM stacks. The deck passes a V7 cut only where its sides are flush with the
  ends of its M8 shape, which a cut under a strap never is.
- M8.S.8 asks 1 um of spacing next to any M8 edge of 1 um or more, and the
  straps were 0.126 um apart along their whole length. Touching
  markers merge, so the 42 markers covered most of the die.

No strap between two rails can keep 0.12 um from the pads on both of its sides,
since 0.27 - 0.04 - 2 x 0.12 is less than zero. The stacks therefore had to
leave M8.

Fix
---

The rail stacks now end on M7 straps 0.416 um wide under the middle of each M9
strap, at the M9 straps' pitch and offset. Each M7 strap meets every M8 strap of
its net through two columns of V7 cuts, and M8 holds only the straps (commit
64f2e70). The M7 straps take the tracks that the stacks' M7 pads
blocked before, and 0.416 um is a width of the M7 width table that holds the
two cut columns with their enclosure. The M7 straps are not laid over the
SRAMs, so the 163 rail ends beside F0's halo that had one-column stacks now
reach the grid through the next M7 strap of their net to the west.

With the pads gone, the M8 straps were widened to 1 um at 1 um spacing, a pair
every 4 um, which meets M8.S.8 and the technology LEF's spacing for straps of
that width (commit d589d72). Each net now has 0.25 um of M8 for every micron of
height, against 0.18 um before. The cuts under an M8 strap are limited to three
rows, so the M6 pads of the SRAM stacks are 0.214 um tall. Over F0, 71.0 of the
84 um of height are free of grid shapes on M6, against 36.2 um before.

Both steps were first tried on the grid alone, by running the power grid stage
on a copy of the tapcell database and checking the deck's M5 to M9 and V4 to
V8 rules on a flattened GDS of the whole die. The first step left only M8.S.8
among the M8 rules. A cut pitch of 0.384 um, which would put the V6 cuts flush
with the M7 strap edges, left one V6 cut in each stack and was not kept.

Run grid-3
----------

Run grid-3 is the grid change alone, the two commits above applied to commit
afdc89f on a branch of their own, before the hold-cell changes; on the main
line the same change is commits 64f2e70 and d589d72. It was built with ``make
finish`` from the power grid stage on, on the synthesis, floorplan and tap
cells of signoff-3, and checked with ``signoff run signoff/vfe.toml --only
ir,drc,routing,grid``. All four checks passed::

    PASS  grid         7 of 7 items passed, 66 s
    PASS  routing      5 of 5 items passed, 513 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  drc          3 of 3 items passed, 1489 s
            note: 37639 markers lie in 14 rules that stock blocks break too, and are not judged

The table gives the stock markers of the grid's rules. The window columns are
the sign-off's 66 windows. The whole-die columns are the deck's M5 to M9 and V4
to V8 rules on a flattened copy of each final GDS.

==============  ===============  ==========  ===============  ==========
Rule            signoff-3        grid-3      signoff-3        grid-3
                66 windows       66 windows  whole die        whole die
==============  ===============  ==========  ===============  ==========
M8.S.6          4,802            0           13,851           0
M8.S.8          42               0           72               0
M8.W.2          7,249            0           20,924           0
V7.M8.AUX.2     7,798            3,247       43,092           16,148
V6.M7.AUX.2     0                6,884       0                20,598
V5.M6.AUX.2     10,707           10,190      53,042           37,329
V4.M5.AUX.2     792              870         23,348           23,348
M5.S.5          280              278         824              848
V2.M3.AUX.2     7,046            6,884       n/a              n/a
all stock       48,306           37,639      n/a              n/a
==============  ===============  ==========  ===============  ==========

No M8 marker remains. V7.M8.AUX.2 remains at every V7 cut under a strap, for
the reason given above, and V6.M7.AUX.2 is new. The stacks' V6 cuts sit 0.022
um inside the edges of the 0.416 um M7 strap, where the old M7 pads were as wide
as the cut pair. A strap of 0.372 um is not on the M7 width table, and the wider
cut pitch loses a cut, so this class was accepted. Both are stock classes of
the via arrays under a wide strap. The other stock rules, which lie in the
cells and on M1 to M4, changed by a few percent, because the placement and the
routing changed with the grid.

The IR drop was solved at the same bump points and SRAM powers. Both rails
dropped less, in line with the larger M8 width per net.

======  ================  ================
Rail    signoff-3         grid-3
======  ================  ================
VDD     1.57% (11.0 mV)   1.35% (9.42 mV)
VSS     1.46% (10.2 mV)   1.22% (8.55 mV)
======  ================  ================

The worst point on VDD is still near the east edge at y = 21.3 um, and that on
VSS moved from the south-west corner to the north edge beside H1::

    pass drop/VDD: 1.3457 % (at most 2), 9.42 mV at clkbuf_leaf_142_clk (208.44, 21.33)
    pass drop/VSS: 1.2209 % (at most 2), 8.55 mV at u_core.u_hash.u_h1.u_macro_clock5981 (61.263, 138.78)

The routing check found no router violation, open or short and no wire above
M7, with 429,514 um of wire against 430,636 um. Global routing ended 186 tracks
over its adjusted capacity, with free tracks on every edge, against 197. The
flow's own slack after routing, in ps, is below. The old figures are those of
the flow on the layout of signoff-3, whose own slack check gave +28.1 ps and
+2.8 ps.

===========  =========  ======
Figure       signoff-3  grid-3
===========  =========  ======
setup at SS  +17.2      +22.0
hold at FF   +4.8       +3.8
===========  =========  ======

Not checked
-----------

The whole sign-off was not run on grid-3, so slack, power, LVS, antenna and
equivalence were not checked on this layout. The DRC deck saw 66 of the die's
330 windows, and the whole-die counts cover only the M5 to M9 and V4 to V8
rules. Current density in the fewer V7 cuts was not checked, since ASAP7 gives
no limit. The drop rests on the assumed SRAM powers and on the typical corner
only. Whether the SoC's own M8 and M9 shapes fit beside the block's straps was
not checked.
