===========================
Euphrates-VFE specification
===========================

Euphrates-VFE is the sparse voxel feature encoder of the automotive lidar SoC.
It receives lidar points from the SoC's point sorter, binned by scene tile.
Each point is quantized to a voxel of its tile, and the voxel is found or
created in a hash table. A two-layer INT8 point MLP then runs on the point,
and its 64 results are max-pooled into the voxel's features. When a tile ends,
the block sends the voxel coordinates, the features and the slot-to-voxel map
to the sparse convolution engine, its south neighbour, and clears the table for
the next tile.

One instance serves the front lidar and the two corner lidars, 7.5 M points/s
together. Within a tile the block takes one point every 80 cycles, which is
13.3 M points/s. It is hardened flat in ASAP7 and closed at 1.0667 GHz
(0.9375 ns) at the SS corner (0.63 V, 100 C), with hold met at SS and FF. It
contains nine single-port SRAMs and about 48,000 standard cells. The camera
ISP's 288-bit stream to the NPU crosses the block from west to east through two
flop stages.

Ports, beat formats and control registers are specified in *Euphrates-VFE
interface*. The cycle table of a point and the WB read timetable are given in
*Point schedule*.


Structure
=========

The top level ``vfe_top`` holds three instances. ``u_core`` (``vfe_core``) and
``u_crossing`` (``vfe_crossing``) run on ``clk``, and ``u_csr`` (``vfe_csr``)
runs on ``lite_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - Unit
     - Instance
     - Function
     - SRAMs
   * - input
     - ``u_core/u_input``
     - Point stream slave, slotted accept, header and point decode, tile end,
       clearing of the hash table after reset, arbitration of weight access
     -
   * - quantizer
     - ``u_core/u_quant``
     - Voxel coordinate, range check, seven feature bytes
     -
   * - voxel hash
     - ``u_core/u_hash``
     - Home slot, eight probes, insertion, voxel and probe caps
     - H0, H1
   * - active-site list
     - ``u_core/u_sites``
     - Coordinate and point count of each voxel
     - AL
   * - MLP
     - ``u_core/u_mlp``
     - Weight port (``u_weights``), 32 lanes (``u_lanes``), requantizer pool
       of three units (``u_requant``), max-pool (``u_pool``)
     - WA, WB, F0..F3
   * - drain
     - ``u_core/u_drain``
     - Output sections, slot map and table clear, output register slice
     -
   * - control registers
     - ``u_csr``
     - AXI4-Lite slave, configuration, counter and status reads, weight window
     -
   * - crossing
     - ``u_crossing``
     - Two flop stages from ``isp_in`` to ``isp_out``
     -


Tile processing
===============

A tile opens with a header beat that carries the tile origin and the tile
number. When the header is accepted, the core copies the three reciprocal
pitches and the two shifts from the control registers and holds them for the
whole tile. From the second cycle after the header, the input runs a
free-running slot of 80 cycles and can accept one point in the first cycle of
each slot.

Each accepted point follows the same fixed schedule: quantization, hash
lookup, layer 1, layer 2 in two passes, requantization and the max-pool update
of its voxel's features. The beat that carries ``pt_tlast`` is the last point
of the tile. The drain then waits for that point's last feature write, sends the
tile on the voxel stream and clears the hash table while it reads the slot map.
No beat is accepted from the last beat of a tile until the drain ends. A header
that also carries ``pt_tlast`` is an empty tile and drains at once.


Function
========

The function below is defined bit for bit, and the reference model follows it.

Quantizer
---------

For each axis, with ``p`` the point coordinate and ``o`` the tile origin (both
signed 16-bit centimetres) and ``r`` the axis's reciprocal pitch (16-bit
unsigned, Q0.16)::

    d = p - o           17-bit signed
    q = d * r           33-bit signed, exact
    c = q >>> 16        arithmetic shift, so c = floor(d * r / 2^16)

The voxel edge is 2^16 / r centimetres, so r = 0x1000 gives 16 cm voxels. A
point is in range when 0 <= cx <= 1023, 0 <= cy <= 1023 and 0 <= cz <= 31,
tested on the full signed values. Its voxel coordinate is then x = cx[9:0],
y = cy[9:0] and z = cz[4:0]. A point out of range is counted as a range drop,
gets no hash lookup and writes no features.

The seven feature bytes are INT8 (two's complement):

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Byte
     - Value
     - Range
     - Meaning
   * - f0, f1, f2
     - qx[15:8] - 128, qy[15:8] - 128, qz[15:8] - 128
     - -128 to 127
     - Offset from the voxel centre
   * - f3, f4
     - x[9:3], y[9:3]
     - 0 to 127
     - Position in the tile
   * - f5
     - z[4:0] * 4
     - 0 to 124
     - Height in the tile
   * - f6
     - intensity[7:1]
     - 0 to 127
     - Intensity

Voxel key and home slot
-----------------------

The key of a voxel is K = {z, y, x}, 25 bits with x in K[9:0], y in K[19:10]
and z in K[24:20]. Table entries store K itself. The home slot is computed
from a bit permutation P of the key, which spreads compact ground and wall
patches over the table. P is cut into three digits:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Digit
     - Bits of P
     - Key bits, most significant first
   * - D0
     - P[8:0]
     - z[0] y[3] y[2] y[1] y[0] x[3] x[2] x[1] x[0]
   * - D1
     - P[17:9]
     - x[4] z[2] x[9] x[5] z[3] x[7] z[4] y[8] x[6]
   * - D2
     - P[24:18]
     - z[1] x[8] y[7] y[6] y[4] y[9] y[5]

::

    home = (D0 + D1 + D2) mod 511

Because 2^9 = 1 (mod 511), the home slot equals P mod 511. It is computed with
two 9-bit end-around-carry additions, in which the carry out of bit 8 is added
back at bit 0 (the modulo 2^n - 1 adders of "Modulo Addition and Subtraction",
section 2.2, chapter 2 of P. V. Ananda Mohan, *Residue Number Systems*). The
adders can return 511, their second form of zero, which is slot 0.

Two examples: x = 15, y = 15, z = 1 gives D0 = 511 and home slot 0, and
x = 9, y = 15, z = 1 gives home slot 505, whose probe window wraps from slot 510
to slot 0.

A 16 x 16 patch aligned to multiples of 16 in both of its axes takes 256
different home slots as ground (in x and y) or as a wall in x and z. As a wall
in y and z it does not, because y[0] and z[3] both weigh 16, as do y[2] and
z[1] (64) and y[3] and z[2] (128), but voxels that share a home slot then lie
at least 16 slots from the next group, and the probes keep every voxel. A
patch that is not aligned can put several voxels on one home slot and lose
some of them to the probe cap. Release 1.1 replaces this home slot (see the
next section).

Home slot of release 1.1
------------------------

Walls and ground reach the block as unaligned patches, and release 1.0's home
slot loses up to 36 of the 256 voxels of such a patch. Release 1.1 computes
the home slot as a weighted sum of the coordinates, (64 x + 496 y + 136 z +
16) mod 511, over the five digits that the release 1.1 specification gives in
its section Voxel key and home slot. The change is made as an ECO on the
routed layout of release 1.0 (*Euphrates-VFE release 1.1 hash ECO*).

A voxel is lost to the probe cap only when the eight slots from its home slot
are all taken when its first point arrives. A tile in which no two voxels
share a home slot therefore loses none, in any order of its points. For a
weighted sum h = (W x + A y + B z + C) mod 511, two voxels share a home slot
exactly when their difference (dx, dy, dz) gives W dx + A dy + B dz = 0 (mod
511). This does not depend on where the shape lies, so a shape that maps
without a shared home slot at one offset does so at every offset, which a bit
permutation does not give. A 16 x 16 patch in x and y, for example, needs
dx + A dy to be non-zero mod 511 for every (dx, dy) other than (0, 0) with
both within -15 to 15.

A constant multiple mod 511 is a sum of rotated 9-bit digits, and a negative
one is a complemented digit, so the cost of a weight is the number of signed
powers of two it needs. The five digits of the table in the patched
specification are the least that carry x, two terms of y and two of z, and
the digit count is the largest number of key bits that fall on one bit
position. ``scripts/hash_weights.py`` searches every pair (A, B) with W = 1:

- 1,856 pairs give no shared home slot in the four target shapes (16 x 16 in
  each axis plane and the 8 x 8 x 4 box with z short).
- 36 of them need five digits, and none fewer.
- Multiplying all three weights by 2^k rotates every digit by k bits and
  costs no logic. Of the 36 pairs times the nine rotations, 31 weight sets
  lose no voxel of 21 recorded shapes (patches of 16 x 16, 32 x 8, 8 x 32,
  64 x 4 and 4 x 64 in the three planes where they fit, boxes of 8 x 8 x 4,
  8 x 4 x 8 and 4 x 8 x 8, a diagonal wall and sloped ground in four phases).
- Of those, 16 also lose no voxel in 300 tiles each of a 16 x 4 wall
  standing on a 16 x 12 ground patch and of two 16 x 8 half patches.

W = 1 itself fails the mixed tiles: each row of a patch then takes 16
consecutive slots, and a voxel of a second patch whose home slot falls in the
first half of such a run needs more than eight probes. (64, 496, 136) is one
of the 16 and is the reviewed pair (1, 391, 66) rotated by six bits.

A metal-only change cannot be shown to reach these targets, and none was
found. The present adder sums three 9-bit digits, so a rewiring of its 27
inputs gives each of the 25 key bits a weight 2^p, with at most three bits on
each position p, and no inverter can be added. A rewiring that keeps the home
slot linear in the coordinates, so that its collisions do not move with the
offset, must give each coordinate a power-of-two weight. Only 12 such weight
sets fit three digits, and the best of them loses 250 voxels over the four
target shapes (``scripts/hash_weights.py``). Every other rewiring is not
linear, and the voxels it loses change with the carries of the offset. In an
aligned patch alone, the four low bits of x, y and z would need twelve
different positions for the three planes to map without a shared home slot,
and the adder has nine. A search over rewirings, starting from release 1.0's
(``scripts/hash_rewiring.py``, four seeds), found wirings that keep every
voxel of the four shapes at the 28 offsets it was judged on, but each of them
loses voxels at other offsets (run hash-rewiring-1 in the record of release
1.1). The search does not prove that no wiring exists. The chosen home slot
also needs two carry-save levels that the present adder does not have, so it
needs new cells.

The model's count of lost voxels (``make hash-count``, which writes this
table) puts one point a voxel in raster order, x fastest, and takes 1,000
random offsets of each shape:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Shape
     - Worst, 1.0
     - Mean, 1.0
     - Worst, 1.1
     - Mean, 1.1
   * - 16x16 ground
     - 12
     - 1.19
     - 0
     - 0.00
   * - 16x16 x-z wall
     - 36
     - 11.41
     - 0
     - 0.00
   * - 16x16 y-z wall
     - 11
     - 0.05
     - 0
     - 0.00
   * - 8x8x4 box
     - 27
     - 7.83
     - 0
     - 0.00
   * - 8x4x8 box
     - 8
     - 0.91
     - 0
     - 0.00
   * - 4x8x8 box
     - 13
     - 1.16
     - 0
     - 0.00
   * - 32x8 ground
     - 58
     - 5.92
     - 0
     - 0.00
   * - 8x32 ground
     - 16
     - 3.41
     - 0
     - 0.00
   * - 64x4 ground
     - 122
     - 71.45
     - 0
     - 0.00
   * - 4x64 ground
     - 18
     - 4.68
     - 0
     - 0.00
   * - 32x8 x-z wall
     - 68
     - 26.64
     - 0
     - 0.00
   * - 8x32 x-z wall
     - 20
     - 1.40
     - 0
     - 0.00
   * - 64x4 x-z wall
     - 126
     - 57.54
     - 0
     - 0.00
   * - 32x8 y-z wall
     - 2
     - 0.22
     - 0
     - 0.00
   * - 8x32 y-z wall
     - 7
     - 0.03
     - 0
     - 0.00
   * - 64x4 y-z wall
     - 16
     - 1.30
     - 0
     - 0.00
   * - 16x16 diagonal wall
     - 1
     - 0.01
     - 0
     - 0.00
   * - 16x16 sloped ground
     - 16
     - 0.98
     - 0
     - 0.00
   * - wall on ground
     - 34
     - 10.58
     - 0
     - 0.00
   * - 16x12 patch and 64 random voxels
     - 31
     - 10.77
     - 2
     - 0.08
   * - 2000 random tiles of 256 voxels
     - 8
     - 1.123
     - 8
     - 1.160

The random tiles compare the two home slots on the same 2,000 tiles of 256
uniformly random keys. The mean loss is 1.123 voxels with release 1.0 and
1.160 with release 1.1, a difference of +0.036 with a standard error of 0.040
(the standard deviation of the per-tile differences over the square root of
the tile count), within the two standard errors that the target allows.
``make hash-count`` fails when a target shape loses a voxel, when any shape
loses more than before, or when the random tiles lose more by over two
standard errors.

Probing, insertion and caps
---------------------------

Slot s is held in H0 when s is even and in H1 when s is odd, at address
s[8:1]. Probe k (k = 0 to 7) reads slot (home + k) mod 511. Consecutive probes
alternate between the banks, except across the wrap from slot 510 to slot 0,
where both slots are in H0. All eight probes are read for each point in range,
so the lookup time does not depend on the data.

The first probe (lowest k) whose entry is empty (valid = 0) or holds K decides:

- A match gives the voxel's index. The voxel's point count in AL is raised by
  one and saturates at 127.
- An empty slot, with fewer than 256 voxels in the tile, makes a new voxel.
  Its index is the number of voxels so far. Entry {1, K, index} is written to
  the slot and {1, z, y, x} to AL at the index.
- An empty slot with 256 voxels already in the tile is a voxel-cap drop.
- Eight probes without a decision are a probe-cap drop.

A dropped point is counted and runs through the MLP, but its features are not
written. Voxel indices follow the order of first appearance in the tile.
Because slots are not emptied within a tile, no probe after an empty slot can
hold the key.

Points are at least 80 cycles apart, and a lookup with its insertion ends by
cycle 20 of its point, so consecutive lookups need no bypass.

MLP
---

Layer 1 maps the seven feature bytes to 32 activations, and layer 2 maps those
to the 64 features::

    acc1[j]    = sum over i = 0..6  of w1[j][i] * f[i]     j = 0..31
    a[j]       = RQ(acc1[j], bias1[j], scale1[j], shift1)
    acc2[k]    = sum over j = 0..31 of w2[k][j] * a[j]     k = 0..63
    feature[k] = RQ(acc2[k], bias2[k], scale2[k], shift2)

Weights are INT8, products are INT8 x INT8 (a[j] is 0 to 127) and accumulators
are 32 bits. No sum can exceed 32 x 128 x 127 in magnitude, so the accumulators
never wrap.

Requantizer
-----------

::

    t = acc + bias                          33-bit signed, exact
    p = t * scale                           exact
    u = p + 2^(shift-1)   when shift > 0,   u = p when shift = 0
    s = u >>> shift                         arithmetic shift
    y = 0 when s < 0,  127 when s > 127,  s otherwise

The bias is 32-bit signed, the scale 16-bit unsigned and the shift 0 to 31
(``shift1`` for layer 1 and ``shift2`` for layer 2, copied at the header).
Halves round up, toward plus infinity.

Max-pool
--------

The 64 features of a point update the features of its voxel v::

    F[v][k] = feature[k]                     first point of voxel v
    F[v][k] = max(F[v][k], feature[k])       each later point

Features are never negative, so the first write equals a maximum taken with
zero, and a new voxel's row needs no clearing. Dropped and out-of-range points
write nothing.

Memory layouts
--------------

The weight window reaches word w (w = 0 to 7) of a 256-bit row, which is bits
[32w+31:32w].

WA holds the layer-2 weights for the two passes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Contents
   * - 32p + j (pass p = 0, 1, input j = 0 to 31)
     - Byte l (bits [8l+7:8l]) = w2[32p + l][j], for lane l

WB holds the layer-1 weights and the parameters of both layers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Contents
   * - i = 0 to 6
     - Byte j = w1[j][i], for lane j
   * - 7
     - Unused
   * - 8 to 15
     - Layer-1 parameters, channel j in row 8 + j/4, slot j mod 4
   * - 16 to 31
     - Layer-2 parameters, channel k in row 16 + k/4, slot k mod 4
   * - 32 to 63
     - Unused

Parameter slot s of a row is bits [64s+63:64s]. Bits [64s+31:64s] hold the
bias, bits [64s+47:64s+32] the scale, and bits [64s+63:64s+48] are ignored,
whatever they hold. Window word 2s of a parameter row is therefore the bias of
slot s, and word 2s + 1 carries its scale in bits [15:0].

The other memories:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Memory
     - Address
     - Word
   * - F0..F3
     - Voxel index v
     - Fm holds features 16m to 16m + 15 of voxel v, feature 16m + i in byte i
       (bits [8i+7:8i])
   * - H0, H1
     - s[8:1] of slot s, in H(s[0])
     - [33] valid, [32:8] key K, [7:0] voxel index. H1 address 255 would be
       slot 511, which does not exist.
   * - AL
     - Voxel index
     - [31:25] point count, [24:20] z, [19:10] y, [9:0] x


Schedule outline
================

Cycle 0 of a point is the cycle of its handshake, and the input register holds
the beat in cycle 1. The quantizer presents the feature bytes in cycle 5, and
the hash lookup presents its result (write or drop, new voxel, voxel index) in
cycle 20. Both hold until the same cycle of the next point.

The lanes are output-stationary. Each cycle one activation is broadcast to all
32 lanes, and each lane takes its byte of a 256-bit weight row. Layer 1 takes 7
cycles and layer 2 two passes of 32 cycles (outputs 0 to 31, then 32 to 63), so
the lanes are busy 71 of every 80 cycles. Each pass ends with a copy of the
accumulators into a shadow bank, so that the lanes can go on while the three
requantizer units work. The pass-1 activations are replayed from a 32-byte
activation buffer.

The max-pool reads the voxel's old features after the previous point's last
write, and the point's last feature write is presented to the macro in cycle
106, before the next point's read. WB has one port for the layer-1 weight rows
and the bias and scale rows. Its reads follow a fixed timetable modulo 80, in
which the pass-1 parameter rows are read early into a four-row prefetch buffer
because the next point's layer-1 rows take the port when they would be needed.

The use of each unit and SRAM port is a fixed function of the slot phase.
Any stage added for timing comes out of the four cycles between 106 and the
latency bound of 110. If more are needed, the tail of pass 1 is split over all
three requantizer units.


Throughput and latency
======================

A point is accepted only in the first cycle of an 80-cycle slot, so the block
takes at most one point every 80 cycles. At 1.0667 GHz that is 13.3 M points/s,
1.78 times the load of the three lidars. A beat offered just after a slot opens
waits for the next slot.

The point latency is 106 cycles (99.4 ns), from the handshake to the cycle in
which the last feature write is presented to the macro. It is the same for
every point, because the accept is always cycle 0 of the schedule, the probe
window always takes eight reads and nothing stalls inside a point. The bound is
the cycles per point plus 30, which is 110.

Lanes times cycles per point must not exceed 2,560, with whole passes.
32 x 80 = 2,560. Any lane count from 24 to 31 needs two layer-1 passes and three
layer-2 passes, 110 lane cycles a point against at most 2,560 / 24 = 107, and
WA would need 96 rows. ``LANES`` therefore is 32, and the RTL rejects any other
value. If synthesis lands far from the planned size, the planned size is
corrected, not the lane count.

Each tile adds the header, two cycles before its first slot, and the drain.


Drain
=====

The drain starts when the last point's last feature write has been issued, or
at once for an empty tile. It sends a header beat, the coordinate list, the
features and the slot map, in the order and formats given in *Euphrates-VFE
interface*. AL has a single port, so its entries are read one a cycle, starting
while the drain waits for the last write. The slot map reads each address of
both hash banks and writes it to zero in the next cycle, which clears the table
for the next tile. This takes 8 cycles for each slot-map beat.

A full tile of 256 voxels sends 1,153 beats (one header, 64 coordinate beats,
1,024 feature beats and 64 slot-map beats). Without back-pressure its last
beat follows the header beat by 1,790 cycles: the coordinate list
costs one cycle an entry (AL's single port, less the two beats read ahead while
the drain waits), the features one cycle a beat and the slot map 512 cycles.
The plan's estimate of about 1,700 cycles is not reached, because a deeper
read-ahead would need about 2,800 more flops.

The hash table is also cleared after ``rst_n`` is released. Both banks are
written to zero at addresses 0 to 255, in the same cycles, over 256 cycles,
while the input accepts nothing. This is needed because the SRAMs keep their
contents through a reset and hold random data at power-up.


Memories
========

All nine SRAMs are the kit's single-port macros, each behind a project wrapper
whose macro instance is ``u_macro``. Read data is valid in the cycle after the
read and is registered in that cycle. The wrappers hold ``ce_in`` low while
``scan_en`` is high, so scan shift writes no SRAM. Simulation uses a project
model of each macro type, in which a write replaces the word, a read returns the
old word and ``rd_out`` is unknown in a cycle without ``ce_in``, because the
kit's models OR a written word into the old one and fakeram7_64x256 has none.

.. list-table::
   :header-rows: 1
   :widths: 9 27 19 13 24 8

   * - Name
     - Instance
     - Macro
     - Size (um)
     - Contents
     - IR (mW)
   * - H0, H1
     - ``u_core/u_hash/u_h0``, ``u_h1``
     - fakeram7_256x34
     - 8.93 x 42.0
     - Hash table, even and odd slots
     - 1
   * - AL
     - ``u_core/u_sites/u_al``
     - fakeram7_256x32
     - 8.36 x 42.0
     - Active-site list
     - 1
   * - WA
     - ``u_core/u_mlp/u_weights/u_wa``
     - fakeram7_64x256
     - 33.25 x 46.8
     - Layer-2 weights
     - 3
   * - WB
     - ``u_core/u_mlp/u_weights/u_wb``
     - fakeram7_64x256
     - 33.25 x 46.8
     - Layer-1 weights, biases, scales
     - 3
   * - F0..F3
     - ``u_core/u_mlp/u_pool/u_f0`` to ``u_f3``
     - fakeram_256x128
     - 16.72 x 84.0
     - Voxel features
     - 3

The signal pins of these macros all lie on one edge, the west edge in
orientation R0, on M4. The read data of fakeram7_64x256
occupies the lowest 12.3 um of that edge.

Where several requesters share one SRAM port, the schedule keeps them apart, and
an assertion in the RTL checks that at most one of them claims the port in any
cycle:

- WA and WB, between the point schedule and the weight window, which the core
  grants only when no tile is open.
- F0..F3, between the max-pool and the drain, which reads after the tile's last
  write.
- H0 and H1, between probes, insertions, the drain and the clear after reset.
- AL, between appends and count updates and the drain.

The SRAM Liberty views are typical-only (0.7 V, 25 C). They are used at all
corners with a 10% derate on their delays and on their setup and hold
values, so all timing and power figures that depend on them are estimates.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.9375 ns (1.0667 GHz)
     - Core and crossing. Fabric clock, locked to the LPDDR5X-8533 command
       clock.
   * - ``lite_clk``
     - 1.875 ns (533.3 MHz)
     - Control registers. Divided by two from the core clock outside the block
       and phase-aligned with it.

Both clocks run at 10 ns in scan shift (mode ``shift``, ``scan_en`` = 1). In
mode ``func`` the two domains are timed as synchronous and no synchronizer is
used. The control registers and the core exchange requests by level signals,
which hold for at least one ``lite_clk`` cycle and so for at least two core
cycles.

Resets are synchronous and active low, ``rst_n`` for the ``clk`` domain and
``lite_rst_n`` for the ``lite_clk`` domain, because the ASAP7 scan flops have no
asynchronous reset. Each domain registers its reset once and resets its logic
from that copy. The ready and valid flops of the domain's ports take the reset
port itself, so the ports close at the first edge that sees the reset, a cycle
ahead of the logic behind them. A port is in reset from the first rising edge
of its clock at which its reset is sampled low until the first edge at which it
is sampled high. *Euphrates-VFE interface*, section Resets, gives the exact
cycles and what is seen at each port. The crossing flops have no reset.

A reset of one domain clears that domain only:

- ``rst_n`` alone clears the input, quantizer, hash and MLP control, the drain,
  the counters and the status. The tile in progress is lost, along with any
  part of it not yet drained. The SRAMs keep their contents, so WA and WB keep
  the weights, and the hash table is swept to zero after the release. The
  control registers keep their values, so with ``enable`` still 1 the input
  resumes after the sweep.
- ``lite_rst_n`` alone returns the control registers to their reset values,
  which sets ``enable`` to 0. The core goes on, so an open tile finishes with
  the configuration it copied at its header and drains, and then no header is
  accepted until ``enable`` is written to 1. The counters and status live in
  the core and are kept.

The crossing passes data through either reset.


Clock gating and scan
=====================

Every register bank with an enable is clocked through ``vfe_clock_gate``, a
wrapper around the kit's ICG cell whose SE input is ``scan_en``. This covers the
lane accumulators, shadow banks, activation buffer, weight row, max-pool
register, control registers and the other wide enabled banks. A gated register
with a reset value has its gate enabled by its load condition or by its reset,
so that it resets. The crossing flops are neither gated nor reset.

The block has full scan. All flops become scan flops (SDFH, QN output) in
the flow, which stitches 16 chains on ``clk``, balanced so that their lengths
differ by at most one flop, and one chain on ``lite_clk``. The chains are
first stitched by location after the placement stage that clones the broadcast
and lane control registers, so the clones are on the chains. Once the clock
tree is built they are stitched again in the order of its leaves, as described
under the clock tree below. In shift both clocks
run at 10 ns with ``scan_en`` high, which opens all clock gates and keeps the
SRAMs disabled. In the RTL, ``scan_en`` reaches only the clock gates and the
SRAM wrappers. The chain length follows from the flop count of the first
synthesis.


Floorplan
=========

Outline
-------

The outline is 3:2 with the long side east-west, at a starting utilization of
53% (standard cells and macros over the core area), and is fixed at RTL freeze.
The planned size follows from the estimated cell area:

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Quantity
     - Value
     - Basis
   * - Macro area
     - 9,831 um2
     - The nine macros of the memories table
   * - Cell area
     - 6,000 um2, estimate
     - 48,000 cells at a mean of 0.125 um2 (about 9,000 scan flops of
       0.36 um2, the rest mostly small gates and adder cells)
   * - Core area
     - 29,870 um2
     - (6,000 + 9,831) / 0.53
   * - Core
     - 212.2 x 140.7 um
     - 3:2, on rows of 0.27 um and sites of 0.054 um
   * - Die
     - 214.4 x 142.8 um
     - Core plus 1.08 um on each side

The first synthesis gives the real cell area, which replaces the estimate in
this derivation before the outline is frozen. It gave 37,462 cells (9 of them
SRAMs and 9,643 flops) and 5,764 um2 of standard cells, so at 53% the core is
209.790 x 139.860 um (518 rows of 3,885 sites, 29,341 um2) and the die
213.030 x 142.020 um, with margins of 1.62 um east and west and 1.08 um north
and south. The flow uses these figures. Cells that the flow adds later
(clones, repair buffers, hold cells) come out of the remaining 47%. Positions
below are given in um from the lower-left corner of the core at the planned
size, and they move with the outline.

Macro placement
---------------

The plan follows the data flow from north to south and from west to east. Each
macro has a 2 um halo. In the sketch, K marks the 10 um keep-out, W the
weight-row column and c a pin-access channel.

::

     north: pt_*   clk rst_n scan_*   lite_clk lite_rst_n   csr_*
    +----------------------------------------------------------------------+
    | input,       | H0 c H1 c AL c  hash      | control registers         |
    | quantizer    | (MY)            control   |                           |
    |---------+    +---------------------------+---------------------------|
    | WB (MY) | K | W |                        | c F0 c F1 c F2 c F3       |
    |         | K | W |  lane array,           | (R0)                      |
    |---------| K | W |  8 rows of 4 lanes,    |                           |
    | WA (MY) | K | W |  shadow banks          |                           |
    |         | K | W |                        |                           |
    |----------------------------------------------------------------------|
    | stage 1 |  crossing band: isp wires on M6, drain, output  | stage 2  |
    +----------------------------------------------------------------------+
     south: vox_*

.. list-table::
   :header-rows: 1
   :widths: 12 8 56 24

   * - Macro
     - Orient.
     - Rule
     - Lower left at planned size
   * - WA
     - MY
     - West edge of the core, on the crossing band
     - (2.0, 24.0)
   * - WB
     - MY
     - Directly on WA (neither has pins on its north or south edge)
     - (2.0, 70.8)
   * - H0, H1, AL
     - MY
     - One row at the north edge, east of the weight-row column, next to the
       quantizer, each with a 6.5 um pin-access channel on its east side
     - (47.3, 96.7), (62.7, 96.7), (78.2, 96.7)
   * - F0..F3
     - R0
     - One row of four at the east edge, on the crossing band, each with a
       6.5 um pin-access channel on its west side facing the max-pool logic
     - (123.8, 24.0), (147.1, 24.0), (170.3, 24.0), (193.5, 24.0)

The west column is 22 um of crossing band, 2 um of halo, 93.6 um of WA and WB
and 2 um of halo, 119.6 um of the 140.7 um core height. The input and
quantizer use the 21 um above it. The F row is 4 x (6.5 + 16.72) + 2 = 94.9 um
wide and 22 + 2 + 84 + 2 = 110 um high, and the control registers sit in the
30.7 um above it. The H row is 2 + 2 x 8.93 + 8.36 + 3 x 6.5 = 47.7 um wide and
46 um high.

Weight row and lane array
-------------------------

WA and WB are mirrored so that their pins face east. Their 512 read-data wires
leave 2 x 12.3 um of that edge and must spread over the height of the lane
array. A hard placement blockage 10 um wide therefore runs along the pin edge
of both macros over their 93.6 um, including the halo. Free of cells, it offers
277 M3, 208 M5 and 156 M7 tracks for the vertical jogs, more than one for each
of the 512 wires. The weight-row register and the WA/WB select are placed in a
region 5 um wide against the east side of the blockage, over the height of the
lane array (24.0 to 94.7).

The 32 lanes are placed in bit order in a grid of 8 rows of 4 lanes east of
the weight-row column, lane j in row j/4 from the south, so that each lane's
weight byte runs straight east. The RTL holds one broadcast activation register
(``bcast_act_q``) and one lane control register group (``lane_ctrl_q``). After
placement the flow clones them by location, one copy for each group of nearby
lanes, so that after routing no activation-broadcast or lane-control register
drives more than 16 loads, counted through buffers and inverters.

Crossing band
-------------

The 288-bit crossing runs in a band 22 um high along the south edge, away from
the lane array. Stage 1 (``u_crossing`` ``stage1_q``) is placed in a region
within 10 um of the west edge and stage 2 (``stage2_q``) in a region within
10 um of the east edge, both over the height of the band. Each region is 220
um2 and takes 288 scan flops of 0.36 um2, 105 um2 or 48%. The path from stage 1
to stage 2 crosses the die in one cycle on M6, about 200 um and 40 ps of wire.
The 288 wires take 288 of the band's 343 M6 tracks. The drain and the output
register slice use the rest of the band.

Pins
----

Pins on the north and south edges are on M5 and M7. Pins on the west and east
edges are on M4 and M6. The project writes the pin order of all four edges.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports, west to east or south to north
     - Pins
     - Placement
   * - North
     - ``pt_*``, ``clk``, ``rst_n``, ``scan_*``, ``lite_clk``,
       ``lite_rst_n``, ``csr_*``
     - 213
     - ``pt_*`` over the input, ``csr_*`` over the control registers, the
       clock root in the middle
   * - South
     - ``vox_*``
     - 133
     - Over the drain in the middle of the band
   * - West
     - ``isp_in[287:0]``
     - 288
     - Within the crossing band
   * - East
     - ``isp_out[287:0]``
     - 288
     - Within the crossing band, each bit level with its ``isp_in`` bit

On the west and east edges, 144 pins on M4 at every third track take 20.7 um,
and 144 pins on M6 at every second track take 18.4 um, so both fit the 22 um
band. Buses are ordered by bit, with bit 0 at the south end of the west and
east edges and at the west end of the north and south edges.


Power grid and IR drop
======================

The grid has the layers of the table below. On each layer the two nets
alternate, so the pitch given is that of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch of a net
     - Connection upward
   * - M1, M2
     - followpins on the cell rows
     - 0.018 um
     - 0.54 um
     - stacks of two cut columns to the M7 straps
   * - M5
     - stripes on the SRAMs' M4 supply pins
     - 0.12 um
     - 2.16 um
     - stacks of at most three cut rows to the M8 straps
   * - M7
     - straps under the middle of each M9 strap, none over the SRAMs
     - 0.416 um
     - 5.4 um
     - two columns of at most three V7 cuts at each M8 strap
   * - M8
     - straps across the whole core, the SRAMs included
     - 1.0 um
     - 4.0 um
     - V8 arrays at each M9 strap of its net
   * - M9
     - straps across the whole core, the SRAMs included
     - 1.6 um
     - 5.4 um
     - the SoC's bumps

The M8 straps carry the current sideways to the M9 straps under the bumps, and
give each net 0.25 um of M8 for every micron of height. Two spacing rules of
the ASAP7 deck set their shape. An M8 edge 0.12 to 0.5 um long needs 0.12 um
of spacing (M8.S.6), and an edge of 1 um or more needs 1 um (M8.S.8). A via
stack that passes through M8 leaves a pad 0.394 um long on its rail, and with
rails 0.27 um apart no strap can keep 0.12 um from the pads on both of its
sides. The rail stacks therefore end on the M7 straps, and M8 holds only its
straps, in which the V7 cuts of the M7 straps and of the SRAM stacks land. The
straps are 1 um wide and 1 um apart, which is also the spacing that the
technology LEF asks between straps of that width.

The M7 straps take the tracks that the stacks' own M7 pads would block, and
0.416 um is a width of the M7 width table that holds the two cut columns at
0.34 um with their enclosure. Under an M8 strap the cuts are limited to three
rows, so the M6 pads of the SRAM stacks are 0.214 um tall and M6 wires can
cross the SRAMs between them. Over F0, 71 of the 84 um of height are free of
grid shapes on M6 (grid of run grid-3).

Signals route on M2 to M7, inside the specification's M1 to M7. M1 carries only
the cells' pin shapes, because router wires on M1 widened a cell's M1 next to
its own V0 cut (rule V0.M1.AUX.3).

The supply enters at the SoC's bumps over the block. They are taken as a grid
50 um apart for each rail, about 12 bumps a rail over the die, and each bump is
modelled as the points of the M9 straps under a 16 um pad. The M9 straps of each
net are therefore at most 16 um apart, so that each pad lands on a strap of its
net. The bumps sit over the block with no SoC grid between them, so the block's
grid takes the whole limit.

Static IR drop is judged at the typical corner and must stay within 2% on each
rail, which is 14 mV on VDD and 14 mV on VSS at 0.7 V. The SRAMs are taken at
the powers of the memories table, 21 mW in all, and the cells at the activity
of the sustained-load testbench run.


Clock tree
==========

One tree on ``clk`` starts at the north edge, with its trunk on M5 and M6
under a rule of single width and double spacing. The clock gates are nodes of
the tree, and the tree builder is given a skew target of 30 ps
(``max_skew`` in ``flow/settings/cts.tcl``). ``scan_en`` is not a clock but
reaches all clock gates and SRAM wrappers, and it gets a buffer tree of its
own.

Insertion and skew
------------------

The port budgets are counted from the mean clock arrival at the registers, so
the insertion delay is not taken from them and has no bound of its own in the
block. What matters is the spread about that mean. An input port has a minimum
input delay of 0 at the mean arrival, and its path to the first register is
short. A port register whose clock comes later than the mean
therefore needs hold cells, and one that comes earlier gives up setup.

The lane array runs the accumulate loop, the path that fixes the stage length,
which has about 0.8 ns for logic and wires (see Timing budget). The broadcast
and lane-control clones drive lanes across the array, so skew across it is
taken from that 0.8 ns. It must stay within the tree's 30 ps target, which
leaves about 0.77 ns.

A scan hop has no logic between the QN of one flop and the SI of the next.
At FF its hold slack is the clock-to-QN (at least 27 ps) less the SI hold time,
which is negative in the kit's Liberty, and the 8 ps uncertainty, less the late
arrival of the capture clock over the early arrival of the launch clock. Two
flops on the same clock leaf (the net that drives their clock pins) share
nearly all of their clock path, and the shared part is credited back. Two
flops on different leaves can differ by up to the whole spread of the tree,
with the derates on top, and a difference beyond about 20 ps needs a hold cell.
The chains are therefore stitched again once the tree is built, before hold
repair. The leaves are cut into chains by location (four rows of four chains on
``clk``, balanced to one flop), and within a chain the leaves follow each
other from the latest mean arrival to the earliest, as do the flops of a leaf.
Every hop then runs from a launch clock that is no earlier than its capture
clock, except across the few leaves that a chain boundary splits.

The input registers of the data ports (``pt_*``, ``csr_*`` inputs,
``isp_in``, ``vox_tready``) are built 30 ps ahead of the rest of their tree at
SS. Their hold is checked against the early arrival of a reference register
with no common clock path, so the 5% derates act on the whole insertion. In
run hold-1, without the lead, an ``isp_in`` bit needed about 43 ps of hold at
FF, which took three delay cells. The lead stays within the 5% of the period (46.9 ps) by
which port registers may stray from the mean arrival.

SRAM clock pins
---------------

The SRAM inputs need about 63 ps of hold at FF, which is 50 ps of typical-only
hold plus the 10% derate and the 8 ps uncertainty. A flop's clock-to-QN at FF
is 27 to 37 ps, so about 1,200 SRAM inputs would each need a hold cell if the
SRAM clock pin were level with the registers. The SRAM clock pins are
therefore sinks of the tree placed ahead of the registers that drive them.
With a lead L at FF, the fastest flop gives L + 27 - 63 ps of hold, so L must
be at least 36 ps. The flow aims at 50 ps at FF and accepts 8 ps either way
(``sram_lead`` and ``sram_lead_tolerance``), which gives 6 to 22 ps of hold
with the fastest flop.

The SRAM inputs lose the lead on setup and the SRAM outputs gain it. The lead
is made of cell and wire delay, so at SS it is 1.5 to 1.8 times its value at
FF. With 90 ps of lead at SS, a register into an SRAM input keeps about
0.70 ns for logic and wire instead of the 0.74 ns of the Timing budget. Hold
cells that remain count in the utilization.

lite_clk
--------

``lite_clk`` is ``clk`` divided by two outside the block and phase-aligned
with it at the ports. Paths between the domains are timed over one core
period for setup and at the shared edge for hold, so the gap between the mean
arrivals of the two trees adds to their skew in full. The ``lite_clk`` tree is
small, and its root is delayed to the mean arrival of the ``clk`` tree at SS
by BUFx2 delay buffers, one at a time, until the gap is less than half the
last buffer's step. In signoff-3 seven buffers took ``lite_clk`` from 131.0 ps
ahead to 3.9 ps behind, about 19 ps a buffer, so the gap must be within about
10 ps at SS.

Figures
-------

The report of ``make clock-report`` gives these figures for the final layout,
one corner a session. Arrivals are the rising edge at the register clock pins,
midway between the early and the late arrival, in ps. The SRAM lead is the
mean arrival at the registers that drive the SRAM's inputs (up to eight gates
back, repeaters and hold cells not counted) less the arrival at the SRAM clock
pin. The measured figures are those of run signoff-3 (commit 77aa2ee), the
first signed-off layout, and of run signoff-5, the layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 26 22 13 13 13 13

   * - Figure
     - Required
     - signoff-3, SS
     - signoff-3, FF
     - signoff-5, SS
     - signoff-5, FF
   * - ``clk`` insertion, min, mean, max
     - no bound, the mean is the port budgets' reference
     - 228.9, 245.7, 269.6
     - 134.4, 150.1, 167.6
     - 213.5, 246.3, 265.3
     - 126.6, 149.0, 162.8
   * - ``clk`` spread (max less min)
     - 30, the tree's target
     - 40.7
     - 33.2
     - 51.8
     - 36.2
   * - ``lite_clk`` insertion, min, mean, max
     - no bound
     - 256.5, 258.9, 265.2
     - 143.9, 146.1, 149.6
     - 233.6, 254.3, 266.3
     - 131.4, 143.8, 151.0
   * - ``lite_clk`` mean less ``clk`` mean
     - within 10 at SS
     - +13.1
     - -4.0
     - +8.0
     - -5.2
   * - Lane array skew
     - at most 30
     - 26.1
     - 25.8
     - 25.1
     - 15.8
   * - Lead of H0
     - 42 to 58 at FF, at least 36
     - 88.7
     - 52.3
     - 61.7
     - 42.0
   * - Lead of H1
     - 42 to 58 at FF, at least 36
     - 86.6
     - 53.6
     - 77.7
     - 51.4
   * - Lead of AL
     - 42 to 58 at FF, at least 36
     - 88.6
     - 58.2
     - 80.2
     - 50.9
   * - Lead of WA
     - 42 to 58 at FF, at least 36
     - 89.9
     - 54.9
     - 94.0
     - 57.8
   * - Lead of WB
     - 42 to 58 at FF, at least 36
     - 75.8
     - 41.5
     - 90.8
     - 54.6
   * - Lead of F0
     - 42 to 58 at FF, at least 36
     - 57.1
     - 35.5
     - 60.9
     - 41.7
   * - Lead of F1
     - 42 to 58 at FF, at least 36
     - 57.4
     - 37.1
     - 56.4
     - 38.9
   * - Lead of F2
     - 42 to 58 at FF, at least 36
     - 60.1
     - 34.1
     - 64.0
     - 43.6
   * - Lead of F3
     - 42 to 58 at FF, at least 36
     - 83.8
     - 49.0
     - 60.8
     - 40.2

In signoff-3 the spread of ``clk`` at the registers is wider than the tree's
30 ps target at both corners, so the target does not bound it. The lane array
skew holds. ``lite_clk`` ends 13.1 ps late at SS after routing, although the
delay buffers left it 3.9 ps late. F0, F1 and F2 end below the 36 ps that hold
needs, and they are the only SRAMs whose inputs carry hold cells.

In signoff-5 the spread of ``clk`` takes in the 30 ps at SS by which the
input registers of the data ports are built ahead of the rest (see Scan and
hold above), so the earliest registers are those. Every SRAM lead is at least
38.9 ps at FF, no SRAM input carries a hold cell, and ``lite_clk`` ends
8.0 ps late at SS, within the 10 ps.

At SS the report also lists the ten worst register-to-register setup paths
with the late arrival of the launch clock, the early arrival of the capture
clock, their difference, the common-path credit that the timer gives back
and the clock gate, if any, on each side. A launch clock that is late by
more than the credit costs the path that difference. On the 1.2 GHz grade's
layout the worst path lost 63.4 ps of launch over capture with 8.5 ps given
back, and only 19.5 ps of that was the nominal skew of the two gated
branches; the rest was the derate on branches that split at the root buffer.

Clock cells and power
---------------------

The clock network is every buffer, inverter and clock gate reached from the
``clk`` and ``lite_clk`` ports. Its power is summed from the sign-off power
check's per-instance table at TT on the sustained workload. It contains the
switching power of the clock nets, which is charged to the cell that drives
each net and so includes the flops' clock-pin capacitance. The power that a
flop spends internally on its clock is part of the flop's own figure and is
not split out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``clk``, signoff-3
     - ``lite_clk``, signoff-3
     - ``clk``, signoff-5
     - ``lite_clk``, signoff-5
   * - Tree buffers
     - 593
     - 30
     - 531
     - 37
   * - SRAM clock buffers
     - 9
     - 0
     - 9
     - 0
   * - Delay buffers at the root
     - 0
     - 7
     - 0
     - 5
   * - Clock gates
     - 104
     - 14
     - 104
     - 14
   * - Leaves
     - 451
     - 18
     - 431
     - 26

The network takes 3.493 mW: 3.223 mW in the tree buffers, 0.144 mW in the
SRAM clock buffers, 0.118 mW in the clock gates and 0.007 mW in the delay
buffers. That equals the sign-off power check's own clock figure. It is 7.70%
of the 45.34 mW in the table, which holds the SRAMs at their Liberty power.
The sign-off total of 66.3 mW adds the 21 mW of assumed SRAM power of the
memories table, and against it the clock network is 5.3%.

In signoff-5 the network takes 3.523 mW, 7.77% of the 45.36 mW in
the table, and the sign-off power check gives 3.523 mW of clock power out of
66.4 mW.

Hold cells
----------

Every cell that hold repair inserted (the HB delay cells and the buffers named
``hold``) is followed forward through chains of such cells to the pins it
drives, and each pin to the end of its worst hold path at FF. A cell is
counted in the first group, in the order of the table, among the ends it
serves. Port registers are registers whose worst hold path starts at an input
port, so the crossing's first stage and the control registers' write data
fall in that group.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 10 10 12

   * - Group
     - Cells, signoff-3
     - Area (um2)
     - Ends
     - Cells, signoff-5
     - Area (um2)
     - Ends
   * - Scan inputs
     - 3,754
     - 228.9
     - 3,545
     - 105
     - 6.39
     - 103
   * - SRAM inputs
     - 178
     - 10.9
     - 178 (F0 103, F1 51, F2 24)
     - 0
     - 0.00
     - 0
   * - Port registers
     - 1,014
     - 76.3
     - 420
     - 404
     - 32.21
     - 356
   * - Lane array
     - 52
     - 3.4
     - 39
     - 119
     - 6.97
     - 119
   * - Crossing stages
     - 0
     - 0
     - 0
     - 0
     - 0.00
     - 0
   * - Control registers
     - 0
     - 0
     - 0
     - 0
     - 0.00
     - 0
   * - Other
     - 620
     - 38.1
     - 1,071 (982 in ``u_requant``, 61 in ``u_input``)
     - 171
     - 10.24
     - 178
   * - All
     - 5,618
     - 357.6
     - 5,253
     - 799
     - 55.80
     - 756

Of the 5,618 cells, 5,594 are delay cells and 24 are buffers. Of the 3,545
scan ends, 8 are the first flops of chains fed from ``scan_in``, and every one
of the other 3,537 is launched from a flop on another clock leaf. No scan hop
within one leaf has a hold cell. Of the 9,733 hops from flop to flop, 6,206
cross leaves. Without their cells, the worst scan and port ends would miss
hold at FF by about 37 ps and the worst SRAM, lane and other ends by 1 to
9 ps. The worst ends in ``u_requant`` are shadow-bank registers loaded from the
lane accumulators, and most of those in ``u_input`` are the registers that
copy the pitches and shifts from the control registers.

In signoff-5, 799 cells remain, 751 delay cells and 48 buffers. The chains
are stitched in the order of the clock leaves, so 455 of the 9,733 scan hops
cross leaves, and every scan end with a cell is a chain's first flop behind
``scan_in`` or follows a hop between leaves. The port group is mostly the
crossing's first stage, one cell a bit, which the 30 ps lead did not fully
cover, and the ``u_input`` ends of the other group are the registers that
copy the header from ``data_q``, which the lead moved earlier.


Timing budget
=============

Setup is closed at SS (0.63 V, 100 C), hold at SS and FF. OCV is 5% on cells
and nets and 10% on the SRAMs. The uncertainty is 30 ps for setup and 8 ps for
hold in both modes. SLVT cells may be at most 32% of the cells, and LVT and
RVT are unrestricted.

A register-to-register stage has about 0.8 ns for logic and wires: 0.9375 ns
less the 30 ps uncertainty, about 60 ps of clock-to-QN and 25 ps of setup at
SS, and the 5% derate on the path.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Lane operand register to product register, 8 x 8 signed multiply
     - One cycle
   * - Lane 32-bit accumulate loop
     - One cycle, the loop that fixes the stage length
   * - Requantizer, 33 x 16 multiply
     - Two stages
   * - Hash probe read to compare and decide
     - One stage after the read register
   * - SRAM read into a register
     - rd_out 0.218 ns plus 10%, 0.240 ns. With the SRAM clock 50 ps ahead,
       about 0.69 ns remain for the wire, so rd_out goes straight into a
       register
   * - Register into an SRAM input
     - Setup 0.050 ns plus 10%, 0.055 ns. With the SRAM clock 50 ps ahead and
       60 ps of clock-to-QN, about 0.74 ns remain for logic and wire
   * - Crossing stage 1 to stage 2
     - One cycle for about 200 um on M6
   * - Between ``clk`` and ``lite_clk``
     - One core period, the distance of the nearest edges
   * - Ports
     - The port clock's period less the external delay less 0.030 ns, counted
       from the mean clock arrival

The port budgets are listed with the ports in *Euphrates-VFE interface*. The
ready inputs ``vox_tready``, ``csr_bready`` and ``csr_rready`` must reach the
load enable of their output slices within those budgets. No long carry chain or
wide multiplexer is placed in one cycle.

Speed grade of release 1.2
==========================

Release 1.2 is a 1.2 GHz speed grade of release 1.1 for the SoC whose fabric
clock follows the command clock of an LPDDR5X-9600 memory (9,600 / 8 MHz).
It has the RTL, ports, function and cycle behaviour of release 1.1 and drops
into the same SoC slot, with the die, macro places and orientations and pin
order of release 1.1. It is a new implementation of release 1.1's RTL at the
faster clock, not an ECO on the 1.0667 GHz layout. At 80 cycles a point it
takes 15.0 M points/s, twice the sustained load, and its point latency of 106
cycles is 88.3 ns.

The constraints of both grades are the project's SDC by mode, which takes the
grade from ``VFE_GRADE`` (``1200`` for this grade). The flow takes the
settings of ``flow/settings/g1200`` where they differ from the stock ones.
The figures below come from the grade's runs in the run record *Release
1.2*. Release 1.1's figures are those of run signoff-8, which signoff-10
repeated.

Period and port budgets
-----------------------

``clk`` has a period of 0.8333 ns and ``lite_clk`` 1.6666 ns, still
divided by two outside the block and phase-aligned with ``clk``. Each port
class keeps the share of its clock period that the 1.0667 GHz grade gives to
the outside.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 16

   * - Ports
     - Share outside
     - External delay, 1.0667 GHz (ps)
     - External delay, 1.2 GHz (ps)
     - Inside, 1.2 GHz (ps)
   * - ``pt_*``
     - 44.8%
     - 420
     - 373
     - 430
   * - ``vox_*``
     - 50.1%
     - 470
     - 418
     - 385
   * - ``isp_*``
     - 54.9%
     - 515
     - 458
     - 345
   * - ``csr_*`` (``lite_clk``)
     - 40%
     - 750
     - 666
     - 971
   * - ``rst_n``, ``lite_rst_n``
     - 50%
     - 469, 938
     - 417, 833
     - 386, 803

The inside figure is the period less the external delay less the 30 ps setup
uncertainty, counted from the mean clock arrival at the registers. In func the
scan inputs and outputs have half a period outside, and ``scan_en`` is held at
0 by case analysis. In shift every port has 4 ns of the 10 ns period outside,
as in the 1.0667 GHz grade.

Port registers may stray from the mean arrival of their clock by 5% of its
period at every corner, 41.7 ps on ``clk`` (46.9 ps at 1.0667 GHz) and
83.3 ps on ``lite_clk``. The sign-off clocks check measures it. The data input
registers keep their 30 ps lead on the tree (Clock tree), and with the
spread of their own leaves they must stay inside the 41.7 ps.

A register-to-register stage has about 0.68 ns for logic and wires: 0.8333
ns less the 30 ps uncertainty, 61.0 ps of clock-to-QN and 28.9 ps of setup
of an SDFHx1 flop at SS (from the grade's placed path report), and the 5%
derate on the rest. The same flops serve the 1.0667 GHz grade, whose budget
under Timing budget rounds their setup down to 25 ps.

An SRAM read into a register has 0.8333 - 0.030 - 0.240 - 0.029 = 0.534 ns
for the wire, plus the SRAM's clock lead at SS. A register into an SRAM input
has 0.8333 - 0.030 - 0.061 - 0.055 = 0.687 ns less that lead. The grade's
leads at SS are 68 to 100 ps, so an SRAM input keeps 0.59 to 0.62 ns. The
SRAMs' typical-only views carry the 10% derate, as in the 1.0667 GHz grade.

Paths that limit the grade
--------------------------

Release 1.1's RTL was synthesized at 0.8333 ns and placed with scan flops,
clock gates, clones, derates and uncertainty on release 1.1's floorplan.
Synthesis gave 15,462.5 um2 with the SRAMs, 98.4 um2 (1.8% of the logic)
more than release 1.1's netlist at 0.9375 ns, and estimated the clock missed
by 13 ps before any layout. After placement and repair every path met the
clock with ideal clocks, and the tree, routing and sign-off extraction then
gave the following slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path class
     - Placed, ideal clocks (ps)
     - After the tree, flow (ps)
     - Routed, flow (ps)
     - Sign-off (ps)
   * - Worst path of the block
     - +35.9
     - +12.9
     - +17.0
     - +27.7
   * - Requantizer, into ``scaled_q``, ``low_q`` and ``high_q``
     - +38.9
     -
     -
     - +27.7
   * - ``vox_tready`` into the drain's count
     -
     -
     -
     - +32.8
   * - Quantizer, into ``low_*_q``, ``diff_*_q`` and ``high_*_q``
     - +50.3
     -
     -
     - +35.7
   * - Lane 8 x 8 multiply, into ``product_q``
     - +42.4
     -
     -
     - +38.8
   * - Lane accumulate from the ``lane_ctrl_q`` clones, into ``acc_q``
     - +42.4
     -
     -
     - +41.4
   * - Hash digit sum, into ``digit_sum_q``
     - +45.6
     -
     -
     - +60.1
   * - ``isp_in`` into the crossing's first stage
     -
     -
     -
     - +118.6
   * - Into SRAM inputs, worst (WB write data from ``win_addr_q``)
     -
     -
     -
     - +143.9
   * - Between ``lite_clk`` and ``clk``, worst
     -
     -
     -
     - +153.0
   * - SRAM reads into registers, worst
     -
     -
     -
     - +574.9

The placed figures by class are those of run grade-2, the others those of
the final layout (run grade-4, which signoff-13 rebuilt). The flow's figure
after the tree is lower than after routing, because the flow estimates the
wires of the repaired tree before routing. No logic is moved between stages,
and the grade meets the clock with implementation alone.

Threshold voltages
------------------

Synthesis maps with LVT first and mixes SLVT and RVT cells by slack, and
repair may choose any of the three for data cells. Flops, latches and clock
gates are barred from repair and from synthesis in any other threshold, so
they stay LVT as the scan swap made them, and the tree is built from LVT
buffers. The scan hops and the SRAM inputs keep the LVT clock-to-QN on which
their hold margins rest. The share of SLVT cells stays low because synthesis
and repair take an SLVT cell only where slack needs it: 7.0% at placement and
8.5% on the final layout (3,665 of 42,886 cells), against 4.6% in release
1.1 and the 32% allowed. The own Vt check of ``make signoff`` fails above 32%
and on any flop, latch or clock gate that is not LVT.

Sizing, clones and clock tree
-----------------------------

Each class keeps the treatment of the 1.0667 GHz grade. The multipliers and
adders are sized by repair. The lane array keeps the broadcast and
lane-control clones at 16 loads at most, placed by location, and each clone
keeps one load free (``spare_loads``), because setup repair after the tree
remapped logic onto two clones of the first layout, which then drove 17 loads.
That gives 116 broadcast and lane-control drivers, where the first layout of
the grade had 110 and release 1.1 has 117.

The tree keeps its 30 ps skew target. The skew across the lane array came out
at 24.9 ps at SS, so the accumulate loop keeps about 0.65 ns of its 0.68 ns.
The SRAM clock pins keep their 50 ps lead at FF, because hold does not change
with the period, and came out at 46.0 to 61.8 ps (68.3 to 100.0 ps at SS). The ``lite_clk`` root is
delayed to the mean arrival of ``clk``, because the gap between the two trees
adds to the skew of the paths between them at any period. The grade's gap
after routing is 17.5 ps at SS, beyond the 10 ps aimed at under Clock tree,
because the routed ``clk`` tree came out 12 ps faster than the estimate that
the delay buffers were chosen by. The paths between the two clocks keep
+153 ps of setup slack at SS and meet hold at FF.

Hold and power
--------------

Hold does not depend on the period. The scan hops, the SRAM inputs and the
port registers are as in the 1.0667 GHz grade, and hold is repaired by the
same passes (global route, then the scripted ECO stage on the routed
database). The grade has more SLVT cells on data paths. Its first signed-off layout
carried 1,905 hold cells against release 1.0's 799, 716 of them on the
requantizer's bank B registers, which the hold repair after the tree had
padded against the flow's estimate of the tree. The grade therefore repairs
hold on global routes and in the ECO stage alone (``cts_hold_repair`` in
``flow/settings/g1200/cts.tcl``), and its final layout carries 805 hold
cells, 355 of them at port registers and 40 on scan paths.

The sign-off power at TT on the sustained workload is the cells' Liberty power,
the SRAMs' included, plus the locked assumption of 21 mW for the nine SRAMs
(the IR-drop assumption of the limits, added to each instance). In release
1.1 (run signoff-8) that was 45.4 mW from Liberty and 21 mW assumed, 66.4 mW,
and the 48.3 mW of SRAM power is 27.3 mW from Liberty and the 21 mW assumed.
The Liberty part scales with the clock and the assumed part does not, so the
same cells at 1.2 GHz would give 45.4 x 1.2 / 1.0667 + 21 = 72.0 mW at
sign-off. The budget of 80 mW was set as release 1.1's total scaled by the
clock ratio (74.7 mW) with 7% more for faster cells. Leakage (1.2 mW at TT in
release 1.1) is given apart in the run record, and the record also gives the
sign-off power with the assumed SRAM term scaled by the clock ratio (2.6 mW
more), which must stay within 80 mW too. The grade's final layout gives
72.4 mW at sign-off (51.4 mW from Liberty, 1.2 mW of it leakage, and the
21 mW assumed), and 75.0 mW with the assumed term scaled.

The static IR drop of release 1.1 (signoff-8) is 1.24% on VDD and 1.20% on
VSS. With the current scaled by 1.125, about 1.40% is expected, against the
2% limit. The grade's final layout gives 1.36% on VDD and 1.30% on VSS.

Outline, macros and pins
------------------------

The grade's floorplan keeps the core of release 1.1 (518 rows of 3,885
sites, die 213.03 x 142.02 um), set in ``flow/settings/g1200/floorplan.tcl``
in place of the 53% rule. The macro places follow from the core by the same
rules, so they are those of release 1.1. The pins are placed from release
1.1's committed pin order file, each on its layer and at its centre, rather
than by the pin placer, which put 922 pins in the same order but up to 1 um
away in the first layout. The grade's sign-off configuration holds its pin
order file equal to release 1.1's committed one.

Compact outline of release 1.3
==============================

Release 1.3 puts release 1.1 into the smaller slot of the next SoC. It is a new
implementation of release 1.1's patched RTL with release 1.1's function, hash,
cycle behaviour, clocks, port budgets and nine full-size SRAMs, and it must
meet every target of release 1.1. The figures to beat are release 1.1's. The
flow takes the settings of ``flow/settings/compact`` where they differ from
the stock ones, and builds in ``build/compact`` (``make compact-TARGET``).

This section was written from release 1.1's reports before the first
placement of the compact outline. Release 1.1's placement and routing are
those of release 1.0, since the ECO kept them. Its placed figures come from
``make report`` on release 1.0's placement, its routed figures from the
flow's log of the same layout, and its slack by class at sign-off from run
plan-1 (``signoff run signoff/vfe_eco.toml --only slack`` on the rebuilt
release 1.1 layout, classed by ``scripts/slack_classes.py``). The compact
outline was checked with the floorplan stage and ``scripts/check_floorplan.tcl``
only.

Outline and density
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 1.1
     - Release 1.3
   * - Die
     - 213.03 x 142.02 um, 30,254.5 um2
     - 192.78 x 128.52 um, 24,776.1 um2
   * - Core (margins 30 sites and 4 rows a side)
     - 209.79 x 139.86 um, 518 rows of 3,885 sites
     - 189.54 x 126.36 um, 468 rows of 3,510 sites
   * - Cells of the netlist at the floorplan
     - 5,763.9 um2 (release 1.0's netlist)
     - 5,750.6 um2 (patched netlist at 0.9375 ns)
   * - Utilization at start, cells and SRAMs over the core
     - 53.15%
     - 65.06%
   * - Core area outside the SRAMs
     - 19,509.6 um2
     - 14,118.9 um2
   * - Rows left after halos, keep-out and dropped channel rows
     - 15,012.8 um2
     - 9,647.0 um2
   * - Placed cells (with taps) over the area outside the SRAMs
     - 6,841.7 um2, 35.1%
     - 48.5% for the same cells
   * - The same over the rows
     - 45.6%
     - 70.9% for the same cells

The density that matters to the placer is the last row. The halos, the weight
keep-out and the rows dropped in the narrow macro channels take about 4,500
um2 in both outlines, which is 23% of release 1.1's free area and 32% of the
compact one's. The placed cells therefore stand at 71% of the rows, and the
tree, repair and hold cells add about three points. The target density of
global placement rises from 0.62 to 0.80, because a target below the mean
cannot be met. No padding is set at first.

Macro arrangement
-----------------

The data flow of release 1.1 stays: points enter at the north, the weights
feed the lane array from the west, the requantizer and max-pool write the
feature SRAMs at the east, and the crossing runs along the south. What fits
of release 1.1's plan in a core 13.5 um lower and 20.25 um narrower:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Group
     - Release 1.1
     - Release 1.3
   * - WA, WB (MY)
     - West edge on the band, 93.6 um of SRAM and a 5.04 um gap, top at
       122.4 um, 18.5 um below the core edge
     - Unchanged. The top is 5.0 um below the core edge, so the room above the
       weights is a strip of 3 um of rows
   * - F0..F3 (R0)
     - East edge on the band, row from 116.6 um with 7 um channels, 31.2 um
       free above
     - Unchanged rules. The row starts at 96.3 um, 20.25 um further west, and
       17.7 um are free above it
   * - H0, H1, AL (MY)
     - North edge from 63.6 um, 6 um channels, to 107.8 um
     - The row would overlap F0. It moves 8.6 um west to 55.0 um and ends at
       99.2 um, 2 um short of F0's halo. Its bottom is at 84.2 um. Between the
       weight keep-out and H0 stay 8.1 um of rows for the logic in front of
       WB's write data, address and control pins, which lie above 82 um and
       face the hash row
   * - Lane array
     - Between the keep-out and F0, 44.9 to 121.5 um by 23.1 to 95.2 um,
       which held 3,006 um2 of cells
     - Between the keep-out and F0's halo, 44.9 to 101.3 um by 23.1 to
       82.2 um (3,328 um2 of rows). The same cells would stand at 90%, above
       the target density, so part of them spill into the band
   * - Input, quantizer, control registers
     - Placed by the placer in the strip north of the F row (the sketch put the
       input and quantizer over the weights)
     - The strip north of the F row, 1,577 um2 of rows. With the column
       between AL and F0 and the strip over the weights, the north holds
       2,345 um2 of rows for the 2,137 um2 of cells that release 1.1 placed
       there (91%), so this logic spills too
   * - Crossing band
     - 22 um high along the south, stages within 10 um of the west and east
       edges
     - Unchanged. The stage-1 to stage-2 path is 180 um, 20 um shorter

The channels keep their widths. Each F channel is 7 um, 2 um halo on each side
and 3 um without rows, in front of 267 signal pins on M4. The wires leave on M4
into the channel and turn onto M3, M5 and M7 (about 190, 145 and 110 tracks in
7 um) or run over the next SRAM on M6, which the grid leaves free over 71 of
its 84 um. Each H channel is 6 um, in front of 79 or 75 signal pins, with
half the tracks. The weight keep-out stays 10 um wide (277 M3, 208 M5 and 156 M7
tracks for the 512 read-data wires), since the weight rows are where the lane
array is densest. The crossing band keeps 22 um (343 M6 tracks for the 288
wires, and the pins of both edges on adjacent M4 tracks over 13.8 um).

Two other arrangements are kept for the case that this first floorplan (A)
fails at placement or global route. Floorplan B turns F0 and F2 to MY, so that
the SRAMs face each other in pairs across two channels of 12 um, each holding
8 um of rows for the max-pool logic of two SRAMs beside the pins they serve.
The row then grows by about 7 um, and the rows gained are about 730 to
910 um2. Floorplan C keeps A and narrows the halos to 1 um on the sides
without pins (about 700 um2 of rows more). Which one follows depends on
where A fails.

Power grid and bumps
--------------------

The grid keeps its rules, which follow the core: M1 and M2 rails, M5 stripes
on the SRAM supply pins, M7 straps under the M9 straps, M8 straps 1 um wide
and 1 um apart, M9 straps 1.6 um wide at 5.4 um for each net. The M9 straps
of VDD fall at 5.67 + 5.4k um and those of VSS at 2.97 + 5.4k um, as in
release 1.1.

The bump list of release 1.1 (``signoff/vfe_bumps.toml``) is that die's, and
its last VSS column (191.97 um) lies outside the compact core. The compact die
takes its own bumps in ``signoff/vfe_compact.toml``, at the same pitch: four
columns for each rail, 48.6 um apart, VDD at 11.07, 59.67, 108.27 and 156.87
um and VSS at 35.37, 83.97, 132.57 and 181.17 um, in three rows at 14.26,
64.26 and 114.26 um, centred on the die. That is 12 bumps for each rail, as
over release 1.1's die, and each is taken as the points of the three M9 straps
of its rail under a 16 um pad.

Release 1.1 dropped 1.24% on VDD and 1.20% on VSS at 66.4 mW, worst at the
die corners beyond the outer bump columns (8.7 and 8.4 mV), and 5.5 and
4.9 mV in the lane array. The compact die carries the same current through
the same number of bumps. The outer columns stand 34 um from the core edge
instead of 44 um, so the corners improve, but the current density rises by
38% over the area outside the SRAMs and by 1.5 to 1.7 times in the lane
array. Scaled, the lane array reaches 8.2 to 9.4 mV (1.2 to 1.3%), so about
1.2 to 1.4% is expected on each rail, within the 2% limit, with the worst
point moving into the lane array.

Congestion
----------

Release 1.1's global route used 24.6% of the routing resources (M4 the most,
34.6%), and its first pass left an overflow of 486, tightest at the east end
of the crossing band (200.6, 4.6 um), which the rerouting passes cleared. The
layers below M5, which the SRAMs block, have 0.72 times the resources in the
compact die, and the wire length is about 0.9 times release 1.1's, so about
43% is expected on M4 and about 31% overall. The expected hot spots are:

- The weight pin edge and the lane array, where the 512 read-data wires, the
  activation broadcast and the lane-control clones meet at 96% local density.
- The F channels, where the max-pool's read-modify-write wires of 269 pins an
  SRAM turn.
- The crossing band, which takes the cells that the lane array and the north
  cannot hold, about 600 um2, and goes from 43% to about 58% of its rows,
  around the 288 crossing wires and the east end's stage 2.

Each attempt is judged at global placement and global route by the overflow,
the congestion map and the picture. The broadcast and lane-control clones keep
16 loads at most after routing, with one load free on each clone
(``spare_loads``), because setup repair after the tree remapped logic onto two
clones of the 1.2 GHz grade's first layout.

Timing budget
-------------

Release 1.1's sign-off slack by class (run plan-1, functional mode) is below,
setup at SS and hold at FF, each with its own count of ends.
The classes bound by logic (requantizer, quantizer, lane multiply and
accumulate) gain nothing from shorter wires and lose slack where the denser
placement spreads a lane or a requantizer unit, by an estimated 10 to 20 ps.
The classes bound by wires gain: the crossing is 20 um shorter, and the SRAM
inputs and outputs are nearer their logic. The weight port, the hash and the
active-site list stand around the moved hash row.

.. list-table::
   :header-rows: 1
   :widths: 44 12 16 12 16

   * - Path class
     - Setup ends
     - Setup at SS (ps)
     - Hold ends
     - Hold at FF (ps)
   * - Requantizer
     - 6,988
     - +32.6
     - 6,988
     - +5.9
   * - Quantizer
     - 674
     - +33.6
     - 674
     - +9.7
   * - Lane 8 x 8 multiply, into ``product_q``
     - 1,024
     - +33.7
     - 1,024
     - +12.7
   * - Lane accumulate, into ``acc_q``
     - 2,044
     - +39.4
     - 2,044
     - +9.7
   * - Input ports into registers
     - 353
     - +42.6
     - 164
     - +5.3
   * - Drain
     - 1,316
     - +98.8
     - 1,323
     - +7.4
   * - Other
     - 821
     - +98.9
     - 1,004
     - +12.3
   * - Hash digit sum, into ``digit_sum_q``
     - 22
     - +100.2
     - 22
     - +16.7
   * - ``isp_in`` into the crossing's first stage
     - 288
     - +125.9
     - 288
     - +5.0
   * - Crossing's second stage to ``isp_out``
     - 288
     - +142.4
     - 288
     - +50.2
   * - Weight port
     - 1,558
     - +160.0
     - 1,499
     - +10.5
   * - Registers to output ports
     - 189
     - +161.9
     - 189
     - +32.6
   * - Active-site list
     - 125
     - +176.4
     - 125
     - +8.6
   * - Into SRAM inputs
     - 1,146
     - +188.0
     - 1,146
     - +16.5
   * - Hash
     - 486
     - +192.7
     - 486
     - +8.8
   * - Max-pool
     - 967
     - +202.5
     - 975
     - +9.9
   * - Between ``lite_clk`` and ``clk``
     - 135
     - +208.4
     - 95
     - +25.5
   * - Lane operands and controls
     - 1,309
     - +239.3
     - 1,309
     - +14.0
   * - Input
     - 293
     - +419.6
     - 287
     - +8.6
   * - Crossing, first to second stage
     - 288
     - +434.6
     - 288
     - +72.1
   * - SRAM reads into registers
     - 684
     - +465.1
     - 766
     - +106.4
   * - Control registers
     - 243
     - +1342.3
     - 257
     - +10.2

Hold does not shorten with the wires. The port registers keep their 30 ps
lead, the SRAM clock pins their 50 ps lead at FF, and the chains are stitched
again in the order of the clock leaves, so the hold cells should stay near
release 1.1's 799. The tree of the smaller die is expected to be 5 to 10%
shorter than release 1.1's (246.3 ps mean insertion at SS).

Two points of the review of release 1.2 are taken in. The clock report
gives the launch minus capture clock arrival of the ten worst setup paths at
SS, and gated branches are balanced where that skew costs setup. The
``lite_clk`` root delay is chosen from the estimated tree at the tree stage,
and the ECO stage on the routed database takes a delay buffer out or puts one
in where the extracted gap at SS exceeds half a buffer's step, so that the gap
meets the 10 ps aimed at under Clock tree.

Pins
----

Every edge keeps release 1.1's port order and layers
(``views/release_1_1/vfe_top.pins``): all pins on M5 on the north and south
edges and on M4 on the west and east edges, each group on adjacent tracks as
in release 1.1. The flow places each group as a whole at the start of its
stretch on the new edge, so every pin stays on its track and keeps its
neighbours' spacing.

.. list-table::
   :header-rows: 1
   :widths: 14 38 24 24

   * - Edge
     - Group
     - Release 1.1, first pin (um)
     - Release 1.3, first pin (um)
   * - North
     - ``pt_*``
     - 60.684
     - 90.636
   * - North
     - ``rst_n``, ``clk``, ``lite_clk``, ``lite_rst_n``
     - 110.604
     - 96.396
   * - North
     - ``scan_*``
     - 129.180
     - 100.284
   * - North
     - ``csr_*``
     - 140.604
     - 119.532
   * - South
     - ``vox_*``
     - 141.084
     - 127.260
   * - West, east
     - ``isp_in``, ``isp_out``
     - 3.132
     - 3.084

The point and control ports move over the north-east strip, where the input,
quantizer and control registers stand, and the clock pins stay at the middle
of the north edge. ``make compact-check-pin-order`` compares each edge's
order and layers with release 1.1's file, and fails on a swapped pair
(``make test-pin-order``).

Outcome
-------

The first floorplan (A, with the review's fixes) routed clean with timing
met, so floorplans B and C were not needed. The flow differs from release
1.1's in the compact settings: the fixed core, the hash row from 55.0 um,
pins moved in groups, one spare load a clone, a target density of 0.90,
clock buffers no larger than BUFx12f, hold repaired on global routes and by
the ECO stage only, setup repaired to 35 ps by the ECO stage, and the
``lite_clk`` root delay set again from the extracted trees.

The density table above held: global placement needed at least 70.4% of the
free area. The target density did not only bound the packing. Below 0.90 the
placer spread the registers so far that the tree builder cut them into more
and smaller leaves (977 leaf buffers at 0.75, 574 at 0.80, 475 at 0.90), and
the clock power rose with them (5.4, 3.9 and 3.7 mW). M4 came to 42% of its
resources at global route, against the 43% expected, and the crossing band
was the hottest region, as the review predicted. The ``lite_clk`` root delay
set in the ECO stage left a gap of -1.7 ps at SS, within the 10 ps aimed at.

Each attempt, its figures and the comparison with release 1.1 are in the run
record *Release 1.3*.


Spare cells of release 1.4
==========================

Release 1.4 is release 1.3's implementation with spare cells, so that a later
fix can be made in the metal layers alone. Release 1.4.1 is the first such
fix: STATUS bit 4, ``drops`` (*Euphrates-VFE interface*, section Status). This
section was written from release 1.3's routed database, rebuilt from commit
e72113a with its hand-off views equal to the committed ones, and revised
after the review of the plan (section Release 1.4 review of the design
review).

Classes of fix
--------------

A metal change must be able to make these fixes with cells already in the
base layers:

- a control or status bit: a new flop with a synchronous clear, its
  next-state gates and a term in the read-data select of the control
  registers;
- a counter's enable or clear term, or a wrong count condition;
- a term of the hash's digit sum, the requantizer's rounding or the lane
  control (XOR/XNOR for a sum bit, AOI/OAI for a select);
- a missing inversion or gating term anywhere (inverters, NAND/NOR);
- a hold buffer in front of a register or an SRAM input, and a setup buffer
  on a long net (buffers of two strengths).

The change of release 1.4.1 as a sizing case
--------------------------------------------

The read data of STATUS is the register ``csr_rdata``, whose next state is a
product of terms (value or not-selected) for each register, ending in a NOR
with the clear of the read slice. Bit 3's term for STATUS takes
``status_drain`` and an inverted select of STATUS that bits 0 to 3 share; bit
4 has no STATUS term. The drop events are the hash's ``probe_drop`` and
``voxel_drop`` registers and the quantizer's ``valid5_q`` and ``in_range``
(``range_drop`` is their AND, formed only inside the counters' clock-gate
enables), and the clear ``~rst_n | ~rst_q`` and the tally clear
``~rst_q | tile_open`` exist as nets. The change then needs, by this reading
of release 1.3's netlist:

- one scan flop (the flag) with its next state
  ``~(clear | tally_clear | (~drops & no_drop))``: AOI211 for ``no_drop``
  from the four event nets, NOR2 and INV for the clear, AOI21 for the next
  state;
- for ``csr_rdata[4]``: INV of the old product and AOI21 with the flag's
  inverted output and the shared select.

That is one flop and six gates of four types. Release 1.4 is placed and
repaired anew, so the ECO stage finds these nets by their function, not by
the names that release 1.3 gave them.

Cells
-----

Every main island holds the same 24 cells, so that each class of fix finds
every type it needs within one or two islands. The gates are RVT, as most of
the base logic is, and take the x1 size (OAI211 exists at xp5 only). The
flops are SDFHx1 LVT, the type of all but 19 of the design's registers (those
are SDFHx2). The kit has no scan flop with an asynchronous reset, and the
design's resets are synchronous, so a spare flop takes its clear as a gate
term like the base registers do. The control registers run on ``lite_clk``,
so each main island of the north also holds one flop on that clock. Small
islands of 9 cells (two inverters, a BUFx2, two HB1xp67, NAND2, NOR2, AOI21
and a tie) serve logic that the main islands leave beyond 25 um.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Cell
     - Main
     - Small
     - Total
     - Used for
   * - INVx1, INVx2
     - 2, 1
     - 2, 0
     - 88, 28
     - inversions, a select's complement
   * - BUFx2, BUFx4
     - 1, 1
     - 1, 0
     - 44, 28
     - a setup buffer on a long net
   * - HB1xp67
     - 1
     - 2
     - 60
     - a hold buffer, the type that hold repair inserts
   * - NAND2x1, NOR2x1
     - 1 each
     - 1 each
     - 44 each
     - gating, enable and clear terms
   * - NAND3x1, NOR3x1
     - 1 each
     - 0
     - 28 each
     - wider gating terms
   * - AOI21x1
     - 1
     - 1
     - 44
     - next-state and select terms
   * - OAI21x1, AOI22x1, OAI22x1, AOI211x1, OAI211xp5
     - 1 each
     - 0
     - 28 each
     - next-state and select terms
   * - XOR2x1, XNOR2x1
     - 1 each
     - 0
     - 28 each
     - a sum or parity bit of the hash or the requantizer
   * - SDFHx1 (LVT), ``clk``
     - 2
     - 0
     - 56
     - a status bit or a short counter
   * - SDFHx1 (LVT), ``lite_clk``
     - 1 in the north
     - 0
     - 6
     - a control bit
   * - TIELOx1
     - 3
     - 1
     - 100
     - ties of the spare inputs, 16 at most each
   * - TIEHIx1
     - 1
     - 0
     - 28
     - a spare tie for a fix that needs a constant 1

The 28 main and 16 small islands hold 822 cells, 2.0% of release 1.3's
41,633 placed cells. A status bit such as release 1.4.1's takes a flop and
a few gates of one or two islands, and a 4-bit counter with its increment (4
flops, about 4 XOR and 4 AND terms) takes two to four islands.

Islands
-------

The main islands are spread by region in proportion to the logic that a fix
may touch, which is every cell of release 1.3's base except taps, fill,
decaps, ties and the clock buffers (40,921 cells). The regions follow the
floorplan:

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 14 14

   * - Region
     - Extent (um)
     - Logic cells
     - Main
     - Small
   * - band_west
     - crossing band, x below 100
     - 9,366
     - 7
     - 1
   * - band_east
     - crossing band, x from 100
     - 5,806
     - 4
     - 6
   * - lanes
     - 44.87 to 101.3 by 21.76 to 82.24
     - 16,568
     - 11
     - 6
   * - north_west
     - 44.87 to 53.03, north of 82.24
     - 1,371
     - 1
     - 1
   * - north
     - from 53.03, north of 82.24
     - 7,808
     - 5
     - 2

The main islands of a region are placed at the centres of a k-means split of
its logic cells, each centre moved to the nearest cell that lies at least
2.5 um inside its region and clear of the forbidden boxes, and at most 10%
of whose gcells within 3 um exceeded the adjusted capacity in release 1.3's
global route. The forbidden boxes are the SRAMs with their 2 um halos, the
weight keep-out (10 um east of WA and WB), the pin front of each SRAM (6 um in
front of the edge that holds its signal pins, over the pins' extent, which
covers the hash channels and the feature channels) and the crossing band's
hot spot. The hot spot is every 10 um stretch of the band in which more than
10% of the gcells exceeded the adjusted capacity: 1.6 to 11.6, 51.6 to
111.6, 121.6 to 151.6 um and the east end from 171.6 um. The small islands
are then added one at a time at the allowed cell nearest to the logic cell
farthest from any island, until all logic lies within 25 um or 16 are
placed.

Every logic cell of release 1.3 but 1% lies within 23.3 um (Manhattan) of an
island centre, and the farthest 32.8 um, in the band's east end. The SRAM
signal pins lie within 51.7 um, the farthest at the middle of the feature
channels, which have no rows, so a buffer in front of such a pin stands at
the channel's end, as the base logic that drives it does.

``scripts/spare_islands.py`` writes the mixes, the regions, the forbidden
boxes and the island centres to ``flow/spare_plan.txt`` (``make spare-plan``
from release 1.3's build and its congestion grid), which the placement, the
ECO and the spare check all read. The file is committed with its generator.

Placement and connections
-------------------------

The stage ``spare`` (``flow/spare.tcl``) runs in release 1.4's build alone,
between the clones and scan stitching. It creates each island's cells in
rows of 36 sites around the centre, and the detailed placement of the next
stage legalizes them among the base cells. Every spare cell is named
``spare_NN_TYPE_K`` (island, cell type without the library suffix, count),
and the ``lite_clk`` flops ``spare_NN_lite_SDFHx1_K``.

- Gate inputs and the flops' D inputs are tied to TIELO cells of their own
  island, 16 inputs at most on each. The TIEHI output is left open.
- Gate outputs are left open.
- The spare gates, ties and tie nets are don't-touch from this stage on.
  Without that, repair gave most tied inputs a tie cell of its own and
  removed 28 of the islands' ties (placement spare-1).
- Each spare flop's CLK is connected to the root net of its clock before the
  tree is built, so the tree takes it as a sink and clocks it from a leaf
  beside its island. SE is on ``scan_en``. The flops are stitched into the
  chains of their clock by location, and stitched again in the order of the
  leaves once the tree is built, like every base flop, so a metal change
  alters neither the chains nor the tree. Stitching never ends a chain with
  a spare flop, because a flop that drives a scan output shares it with the
  port, which would then need a buffer of its own. The chain report of the
  tree stage (``scan_chains.rpt``) gives each spare flop's chain.

A fix rewires a spare flop's D and QN (QN keeps its load on the next scan
input), and leaves CLK, SE and SI as they are.

Power and area
--------------

The 822 cells take 93.6 um2, 1.35% of release 1.3's 6,941.2 um2 of cells and
1.0 points of the 9,644.7 um2 of rows. Tied gates do not switch. The 62 flops
are clocked, at about 1.34 uW each in the sign-off power table (0.08 mW in
all). That direct cost is small beside the 0.51 mW left under the 67 mW
goal, but the base is placed again around the spares and gets a new tree and
new hold repair, and release 1.3's trials moved power by 0.3 to 0.8 mW on
such changes. Power is therefore judged by the spare build's sign-off run
(section Release 1.4 review, case S6). The layout taken in gave 66.74 mW
(sign-off try spare-try2), 0.25 mW above release 1.3 with the same clock
power, 3.68 mW; an earlier trial's tree with 126 more leaves gave 67.62 mW.

The spare check
---------------

``scripts/check_spares.py`` reads a placed or routed DEF and the plan and
fails unless:

- the cells named with the prefix are, by type, by island and by region, the
  plan's counts;
- every spare lies within 10 um of its island's centre, inside its region and
  outside every forbidden box;
- every input of an unused spare gate or flop (but CLK, SE and SI) is tied
  low by a tie of its island, with at most 16 inputs on a tie, no tie drives
  anything but spare inputs, and no unused spare output reaches a load;
- a spare flop's QN reaches exactly one scan input, through the shift
  path's buffers at most, CLK is traced through buffers to its own clock
  port, and SE to ``scan_en``.

After a metal fix, the check takes the ECO's list of the spares it used and
the base layout, requires the used spares at their places in the base, and
reports the spares left by type. ``make spare-check`` runs it, and ``make
test-spare-check`` feeds it eight damaged copies of a layout, each of which
it must fail.

Release 1.4.1's fix
-------------------

``scripts/drops_cone.py`` finds the nets of the change in release 1.4's
routed netlist by their function: it evaluates every net that a few levels of
logic derive from the named registers' outputs over all values of those
registers and matches the wanted truth table (the events' true values,
``~rst_n | ~rst_q``, ``~rst_q | tile_open`` with the state code of IDLE
found the same way, and the inverted STATUS select), and takes the read
data's NOR2 and its value input from ``csr_rdata[4]``. The stage
``flow/drops_eco.tcl`` then takes the nearest free spare of each type:

- the flag: a spare SDFHx1 on ``clk``, D from AOI211(QN, no_drop, clear,
  tally_clear);
- no_drop: AOI211(valid5, ~in_range, probe, voxel);
- bit 4 of the read data: OAI21(select_n, QN, value_n) and an inverter, whose
  output replaces value_n on the NOR2.

It frees the used spares' ties, routes only the nets whose pins changed, and
stops if any cell was added, removed, moved or resized. Its report lists the
spares used, the nets routed again and the spares left by type.

Low-power revision of release 1.5
=================================

Release 1.5 is the next full-layer revision of the compact block: release
1.4.1's function, with its metal fix taken into the RTL, each SRAM clock
behind a clock gate of its own, the clock tree rebuilt where release 1.4's
hold cells came from, and the spare cells of release 1.4 again. Die, core,
SRAM places, pins, layers and bumps are release 1.3's. This section was
written from release 1.4's sign-off run (signoff-18) and routed database
before the first synthesis of the change.

Source
------

The RTL of release 1.5 is the patch chain of ``eco/``: release 1.1's patches,
then release 1.4.1's (``eco/release_1_4_1``, which carry STATUS bit 4 into
the RTL, testbench and model), then ``eco/release_1_5``. The committed
``rtl/`` and the builds of releases 1.0 to 1.4.1 stay as they are. The locked
testbench and model of release 1.4.1 run unchanged on the new RTL.

SRAM clocks
-----------

The kit's Liberty charges an SRAM's clock pin on every edge, whatever
``ce_in`` is: 2.869 mW of internal power per macro at 1.0667 GHz and TT, the
same on all nine in release 1.4's power table. Each wrapper
(``vfe_sram_feature``, ``vfe_sram_hash``, ``vfe_sram_site``,
``vfe_sram_weight``) now clocks its macro through ``u_clock_gate``, the
design's clock-gate cell (ICGx1, LVT), whose enable is the wrapper's
``enable`` (``ce & ~scan_en``), the same net as ``ce_in``. The gate passes
the edge at which the macro samples an access and no other, so the macro
sees exactly the edges of its reads and writes.

The shares below are counted on the sustained workload (run
``test=workload``, 34,614 cycles, 294 points), the run whose activity gives
the sign-off power. The expected power of each macro is its share of the
clock pin's internal power plus its leakage (0.129 mW) and the switching of
its input nets in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 16 14 14

   * - SRAM
     - Accesses
     - Cycles enabled
     - Per point
     - Release 1.4
     - Expected
   * - H0, H1
     - probes, inserts, table clear
     - 1,978, 1,979 (5.7%)
     - 6.7
     - 3.00 mW each
     - 0.30 mW each
   * - AL (site)
     - site write and read
     - 588 (1.7%)
     - 2
     - 3.00 mW
     - 0.18 mW
   * - WA
     - layer weights, window writes
     - 19,840 (57.3%)
     - 67.5
     - 3.09 mW
     - 1.87 mW
   * - WB
     - layer weights, window writes
     - 9,628 (27.8%)
     - 32.7
     - 3.22 mW
     - 1.15 mW
   * - F0 to F3
     - pool write and drain read
     - 588 each (1.7%)
     - 2
     - 3.00 mW each
     - 0.18 mW each
   * - All nine
     -
     -
     -
     - 27.33 mW
     - 4.52 mW

The gates themselves cost a few microwatts each. The power goal of the
specification is 50 mW at TT. By part, against release 1.4's 66.74 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Release 1.4
     - Expected
   * - SRAMs, Liberty (nine instances)
     - 27.33 mW
     - 4.52 mW
   * - SRAM term of the power table (fixed, per instance)
     - 21.00 mW
     - 21.00 mW
   * - Clock network
     - 3.68 mW
     - 3.7 mW
   * - Registers (sequential)
     - 8.39 mW
     - 8.4 mW
   * - Logic (combinational)
     - 6.34 mW
     - 6.3 mW
   * - Total
     - 66.74 mW
     - about 44 mW

Leakage (1.22 mW) is spread over the parts above.

Enable timing
-------------

Each SRAM keeps release 1.4's clock buffer (BUFx4) just outside the macro's
pin edge, and the gate stands two rows beside it and drives it alone. An
ICGx1 on the macro's 25 fF clock pin would take about 66 ps at FF and 145 ps
at SS, with a slew at SS over the macro's 227 ps limit. The gate's clock input
is tapped from the tree so that the macro's pin leads the registers that drive
it by 50 ps at FF (the lead that hold at the macro needs, section SRAM clock
pins). The gate's clock is then earlier than the SRAM pin by the delays of
the gate and the buffer. The enable comes from registers at the mean
insertion, so its path to the gate loses the lead and those two delays
against a register to register path: at SS about 60 to 90 ps of lead and
60 to 80 ps of delay, up to 170 ps of the 937.5 ps period, less the gate's
setup. The enables are
shallow (``h0_ce_q``, ``h1_ce_q`` and the site's ``al_ce_q`` are registers,
the weights' and features' selects are a few gates), and the same nets
already reach ``ce_in`` with the lead alone. The weight window's writes
also enable WA and WB from ``lite_clk`` registers (``win_we``, ``win_mem``),
timed as ``lite_clk`` to ``clk`` paths of the related clocks. The sign-off
timing checks the
gate's enable as a setup and hold check on its clock pin, in both modes.

Scan
----

The test enable of each SRAM gate is ``scan_en``, as at every other gate of
the design. In scan shift the gate is open and the macro's clock runs at the
shift clock, while ``ce_in`` is held low by ``~scan_en``, so the macro takes
no access and keeps its contents. The open gate gains nothing for the macro
itself. It keeps the one clock rule of the design's 127 gates, that every
gated clock runs in shift, so the shift mode times the macros' clock pins
and inputs on the functional tree and needs no case of its own. The cost is
about 2.4 mW during shift (nine macros at 100 MHz), which no limit covers.
With the test enable tied low the macros would stop in shift instead. In
capture the gate follows ``ce`` as in function. In the project's
simulations each shift edge makes ``rd_out`` unknown, which no use sees,
because every use waits for a read.

Read data without an access
---------------------------

Behind the gate, a macro sees no edge in a cycle without an access and its
``rd_out`` holds what its last access left (the project's model, like the
ungated one, gives the old word on a write). The ungated model made
``rd_out`` unknown after any edge without ``ce_in``, so that a use of read
data in the wrong cycle reached the bench's checks as X; behind the gate it no
longer does. Every point of use takes read data only in the cycle after a
read of its macro. Assertions in the RTL (``eco/release_1_5``) check this at
each use point in every bench run, and a copy whose use comes one cycle late
must fail them.

Equivalence
-----------

Release 1.5's netlists are proved equal to release 1.5's RTL. A comparison
with release 1.4.1 would fail at each macro's clock pin.

The gates are instantiated in the RTL, kept by synthesis, and matched by
name on both sides, as the design's other 118 gates are. The macros are
compared at their pins, so each macro's ``clk`` is the output of the same
gate on both sides. With ``scan_en`` held at 0 the gate's enable is ``ce``.

STATUS.drops
------------

The flag's bound is 24 cycles from each internal drop event (range, probe
cap or voxel cap) to the set, and it is cleared at the next header's
handshake and by ``rst_n`` (*Euphrates-VFE interface*, section Status). The
testbench of release 1.4.1 reads STATUS over ``lite_clk`` and can time the set
only to within a few cycles, so an assertion in the RTL checks the bound at
each event and the clear, in every bench run. A copy whose flag is set one
cycle after the bound must fail it.

Clock tree
----------

Release 1.4's tree clocks the requantizer pool's two shadow banks
(``u_bank_a_gate`` and ``u_bank_b_gate``, 1,024 registers each) late. The
readings below are from release 1.4's routed database at FF with its own
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Branch
     - Registers
     - Gate clock
     - Mean
     - Range
   * - Bank A, bank B (each)
     - 1,024
     - 98.8 ps
     - 175.3 ps
     - 171 to 180 ps
   * - Lane accumulators 0 to 21 (each)
     - 32
     - 114 to 119 ps
     - 149 to 154 ps
     -
   * - Lane accumulators 22 to 31 (each)
     - 32
     - 138 to 141 ps
     - 173 to 176 ps
     -
   * - Activation buffer
     - 224
     - 79.8 ps
     - 151.1 ps
     - 147 to 157 ps
   * - Registers on no gate
     - 2,020
     -
     - 160.7 ps
     -

Each bank gate sits two levels below the root, with three levels of tree
below it; a lane's gate is four or five levels below the root, with one
level below it. The builder balances a gated branch as a single sink against
the rest of the tree, and the two large branches came out 15 ps late on the
mean (16 ps at SS), so the accumulators of lanes 0 to 21 load the banks 20 to
27 ps before the banks' clock. The hold repair then padded the banks' load
and shift paths: 1,382 of release 1.4's hold ends are in the requantizer.

Release 1.5 moves the clock input of each bank gate, at the end of the tree
stage, to the tap of the tree whose arrival brings the bank's mean arrival to
that of the registers that load it (the lane accumulators) less 10 ps at FF.
The lead is read on the tree as the stage leaves it: right after the tree,
release 1.4's banks read level with the accumulators and then left the
stage 17 ps late. The taps are tried in order of arrival and distance, as
for the SRAM clock pins. The banks' outputs then launch earlier into the
requantizer units, whose paths from the banks start at the adder of
``sum_q``, so hold there loses the same amount, and the accumulators of
lanes 22 to 31 load the banks through a select alone, so their setup loss is
far from critical. The weight row's gate is set the same way against the
lane weight registers that it loads, 5 ps after them, since a row that
launches early pads the lanes' weight loads. Run lp-1 aimed the banks at
25 ps: they came out 24.5 ps early after extraction, pulled the mean
insertion down by 10 ps and grew the port class of hold cells, so the aim is
10 ps (run record of release 1.5).

The SRAM gates are taken off ``clk`` before the tree is built, as the SRAM
clock pins were, and joined to a tap afterwards, so the builder does not build
a tree to them. Every SRAM pin must lead its registers by at least 36 ps at FF
(the hold of the fastest flop); the aim is 50 ps within 8 ps.

The tree of release 1.4's trial spare-2 had 126 more leaves than the one
taken in and 0.9 mW more clock power, from a small change of placement. The
flow is deterministic at a fixed thread count, so the tree changes only with
the placement. Release 1.5 reports the leaf count and clock power of every
attempt against release 1.4's (484 leaves, 3.68 mW), and an attempt whose
tree moves by more than 10% in leaves is read before it is taken.

Hold cells
----------

Release 1.4 had 1,701 hold cells: port 428, scan 72, SRAM 86, lanes 17 and
other 1,098. The bank fix removes most of the requantizer's share, and the
SRAM leads of 42 ps or more remove most of the SRAM class (release 1.3: 25
at 32 ps and more). The aim is release 1.1's 799, and the limit is 900. By
class, release 1.3's counts (port 357, scan 79, SRAM 25, other 438) add to
900 with no lane cells, so the limit holds only if the port class also comes
back from release 1.4's 428 to about 357 and the requantizer's ends fall to
release 1.3's 317. The tree stage reports every SRAM lead under 36 ps.

Spares
------

The spare plan of release 1.4 is carried over unchanged
(``flow/spare_plan.txt``, section Spare cells of release 1.4): the same
classes, mix and islands, out of the keep-outs, the SRAM pin fronts and the
band's hot stretches, placed between the clones and the chains. ``lite_clk``
has 179 of the 9,811 registers (1.8%) and 6 of the 62 spare flops, more than
its share. The reach of the spares is measured again on this layout's cells.
