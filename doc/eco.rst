Euphrates-VFE release 1.1 hash ECO
==================================

Release 1.1 changes the home slot of the voxel hash and nothing else. Release
1.0 (RTL frozen at commit 7c5c0ba) reduces a bit permutation of the key mod
511, which keeps every voxel only for 16 x 16 patches aligned to multiples of
16. Walls and ground reach the block as unaligned patches, of which release
1.0 loses up to 36 of 256 voxels to the probe cap. Release 1.1 computes

::

    home = (64 x + 496 y + 136 z + 16) mod 511

which puts every voxel of a 16 x 16 patch in any axis plane, and of an 8 x 8 x
4 box, on a home slot of its own at any offset. The weights are derived in
*Euphrates-VFE specification*, section Home slot of release 1.1, and the
digits are given in the release 1.1 specification, section Voxel key and home
slot.

The change is made as an ECO on the routed database of release 1.0. The RTL
and the layout scripts of release 1.0 stay as they are, so that ``make``
rebuilds that database, and the ECO is a script on it. The changes to the RTL,
the model, the testbench and the documents are patches in ``eco/``, which
``make`` applies to a copy of the sources in ``build/eco/src``.

What changes
------------

Only the logic of cycle 6 of the point schedule changes. It is the
combinational cone between the quantizer's voxel registers
(``u_core.u_quant.voxel_x``, ``voxel_y``, ``voxel_z``) and the hash's
digit-sum register (``u_core.u_hash.digit_sum_q``, 11 bits).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0
     - Release 1.1
   * - Digits of cycle 6
     - three (the permuted key)
     - five (x rotated by 6, y, y rotated by 4 and complemented, and two
       digits that hold z and the bits 9)
   * - Cycle 6 logic
     - one three-operand 11-bit addition
     - two carry-save levels with end-around carry, then the same
       three-operand 11-bit addition
   * - Largest value of ``digit_sum_q``
     - 1,149
     - 1,533
   * - ``digit_sum_q``
     - 11 bits
     - 11 bits, unchanged
   * - Cycle 7 fold, ``home_q``
     - two end-around-carry additions
     - unchanged

The key stored in the table, the slot banks (even slots in H0, odd in H1),
the probe order and its wrap from slot 510 to slot 0, the second zero (511 is
slot 0), the insertion, the caps and the drain are unchanged. The point
latency stays 106 cycles and the schedule 80 cycles per point.

Stage timing
------------

In release 1.0 the path from the voxel registers to ``digit_sum_q`` has
150.7 ps of setup slack at SS on the final layout (the flow's own timing).
The two carry-save levels add two full-adder delays, about 100 to 140 ps at
SS, so the new cone must be synthesized for delay and repaired after its
placement. The answer of the hash is used first in cycle 39, when the
max-pool copies it, so a register added in cycle 6 would leave the point
latency at 106. It would still be a new flop on the frozen clock tree and the
scan chains, and none is added while the stage meets the clock. After the
ECO the path keeps 77.3 ps of setup slack at SS (the flow's timing of the ECO
stage), and the sign-off setup slack of the whole layout stays +32.6 ps (run
signoff-8).

What the ECO keeps
------------------

Every register keeps its name and place, and the clock tree, the scan chains,
the pins, their order and the outline do not change. The cells removed are
the combinational cells of the old cone that drive only that cone. Cells that
also feed other logic (the key comparison and the insertion word read the
voxel registers too) stay, and so does every start cell that is not removed.

Layout procedure
----------------

The ECO is ``flow/hash_cone.tcl`` and ``flow/hash_eco.tcl``, with their
settings in ``flow/settings/hash_eco.tcl``, run by ``make eco-finish``.

1. The patched RTL is synthesized with the synthesis script of release 1.0.
   Its netlist is the reference of the ECO's equivalence check.
2. ``hash_cone.tcl`` reads that netlist and writes the cone of the
   ``digit_sum_q`` D pins, traced back to register outputs, as a list of
   cells with their pins and nets.
3. ``hash_eco.tcl`` reads the routed database of release 1.0 with the
   parasitics of its sign-off views. It traces the old cone the same way and
   removes its cells that drive nothing else, with the nets that only they
   used.
4. The new cone's cells are created under new names (``eco_hash_*``) and
   connected to the voxel registers' output nets and to the ``digit_sum_q`` D
   pins.
5. The new cells start where the old cone lay and move to the mean place of
   the cells they connect to. Every other cell is locked while they are
   legalized, so no start cell moves.
6. Setup and hold are repaired with every start cell and every net not
   touched by the ECO set to don't touch, so only the new cells and the nets
   of the cone, the voxel registers' outputs among them, can change.
7. The fill that the new cells displaced stays out, and the rest is put back
   under its own names, with new fill in the sites that the old cells left.
8. Nets whose pins changed or moved are routed again, first by incremental
   global routing and then by the detailed router.
9. The result is extracted, and the worst paths from the voxel registers are
   reported before and after. ``flow/finish.tcl`` and ``flow/views.tcl``
   write the hand-off views and the GDS from it, as for release 1.0.

Verification
------------

- The patched testbench adds the runs ``planes`` and ``boxes``: unaligned
  16 x 16 patches in all three planes, and boxes of 8 x 8 x 4, 8 x 4 x 8 and
  4 x 8 x 8 at random offsets. They check that every voxel is kept, in the
  model and at the block, and compare the output bit for bit with the patched
  model. Both runs fail on release 1.0's hash.
- ``make check-home`` compares the home register of the patched RTL with the
  model for every one of the 2^25 keys, and fails on release 1.0's hash.
- ``make hash-count`` gives the model's count of lost voxels by shape before
  and after, and fails when a target shape loses a voxel, when any shape
  loses more than before, or when random tiles lose more by over two
  standard errors.
- The ECO has its own sign-off configuration, ``signoff/vfe_eco.toml``, with
  the locked limits, a ``[frozen]`` table whose start is the release 1.0
  layout, and its own goals (no probe-cap drop in the patch and box runs, 80
  cycles per point, latency at most 110 and the same for every point). Its
  equiv check compares the layout with the resynthesized patched RTL, and its
  rtl check compares it with the patched RTL itself.

Effect on the sparse convolution engine
---------------------------------------

The slot-to-voxel map keeps its format, its size (511 slots in 64 beats), its
place in the drain and its timing. Its contents change, because each voxel
sits in another slot. The engine finds a voxel through the map by computing
its home slot as the block does (*Euphrates-VFE interface*, section South
engine), so the engine's home slot must change with the block. An engine
built for release 1.0 finds almost no voxel of a release 1.1 tile.
