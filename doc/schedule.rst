Point schedule
==============

Every point accepted in an open tile runs the same schedule of 106 cycles
through the lane array, the requantizer pool and the max-pool. The use of each
unit and SRAM port is therefore a fixed function of the cycle, and the latency
from accept to the last feature write is the same for every point. Cycle 0 is
the cycle in which the point beat is accepted. A value "in cycle N" is held by
a register during cycle N. An SRAM access in cycle N has its enable, address
and data presented in cycle N, takes effect at the rising edge that ends it,
and its read data is registered at the end of cycle N + 1.

Points are accepted at most once every 80 cycles, on a grid of 80-cycle slots,
so cycles 80 to 106 of one point run beside cycles 0 to 26 of the next. The
slot counter in ``vfe_mlp`` restarts at ``pt_start`` and then counts modulo
80. It keeps two phases, one for the point in its cycles 2 to 79 and one for
the point in its cycles 80 to 126, and each unit decodes its own steps from
both phases one cycle ahead into registered strobes.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycles
     - Step
   * - 1
     - ``pt_start``, slot counter set
   * - 4 to 10
     - WB reads the layer-1 weight rows 0 to 6
   * - 5
     - ``feat`` and ``feat_valid``; a point out of range stops here
   * - 6 to 12
     - broadcast of feature byte i with weight row i in cycle 6 + i
   * - 8 to 14
     - layer-1 products accumulate
   * - 15
     - accumulators copied to shadow bank A
   * - 16 to 47
     - unit 0 takes hidden channel c from bank A in cycle 16 + c
   * - 19 to 82
     - WA reads row r in cycle 19 + r
   * - 20 to 51
     - activation a[c] leaves unit 0 in cycle 20 + c
   * - 21 to 52
     - pass 0 broadcast of a[c] with WA row c in cycle 21 + c
   * - 23 to 54
     - pass-0 products accumulate
   * - 39
     - ``vox_valid``, ``vox_new`` and ``vox_index`` copied into the max-pool
   * - 40
     - F0 to F3 read at the voxel index
   * - 41
     - old features loaded into the max-pool register, zero for a new voxel
   * - 53 to 84
     - pass 1 broadcast of a[c] from the activation buffer with WA row 32 + c
   * - 55
     - pass-0 accumulators copied to shadow bank B, first pass-1 product
   * - 55 to 86
     - pass-1 products accumulate
   * - 56 to 87
     - unit 1 takes output channel k (0 to 31) from bank B in cycle 56 + k
   * - 61 to 92
     - features 0 to 31 merged into the max-pool register
   * - 87
     - pass-1 accumulators copied to shadow bank B
   * - 88 to 95
     - unit 0 takes channels 32 to 39
   * - 88 to 99
     - unit 1 takes channels 40 to 51, unit 2 takes channels 52 to 63
   * - 93 to 104
     - features 32 to 63 merged into the max-pool register
   * - 106
     - F0 to F3 written at the voxel index, the point's last feature write

A requantizer unit has four stages: bias add, two 33 x 8 partial products of
the scale multiply, their sum with the rounding constant, and the shift with
ReLU and saturation. A channel that enters in cycle c leaves in cycle c + 4.
Each feature byte then passes one transport register next to the max-pool.
The merged features are complete in cycle 105, and the write waits one cycle
so that the latency is 106. For a point out of range the schedule stops after
cycle 5. The steps decoded by then still run (WB reads of rows 0 to 2 and two
broadcasts), and nothing reads their results. A point with ``vox_valid`` low
runs the whole schedule but neither reads nor writes F0 to F3.

The activation buffer is a 32-stage delay line that shifts in cycles 20 to 82.
Activation a[c] enters it in cycle 20 + c and reaches its output in cycle 52 + c,
in time for the pass-1 broadcast. Bank B is a shift register. In pass 1 unit 0
reads its stage 0, unit 1 its stage 8 and unit 2 its stage 20, so the three
units take channels 32 + n, 40 + n and 52 + n in cycle 88 + n.

WB timetable
------------

WB holds the layer-1 weights and the bias and scale rows of both layers, four
channels a row. Its single port serves 31 reads a point at fixed cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Cycle
     - Cycle modulo 80
     - Row
     - Destination
   * - 4 to 10
     - 4 to 10
     - 0 to 6
     - weight row register
   * - 12, 16, ... 40
     - 12, 16, ... 40
     - 8 to 15
     - unit 0 next row
   * - 42
     - 42
     - 24
     - unit 0 next row
   * - 43
     - 43
     - 29
     - unit 2 next row
   * - 44
     - 44
     - 27
     - spare row
   * - 48
     - 48
     - 25
     - unit 0 next row
   * - 49
     - 49
     - 30
     - unit 2 next row
   * - 52, 56, ... 80
     - 52, 56, ... 76, 0
     - 16 to 23
     - unit 1 next row
   * - 82
     - 2
     - 26
     - unit 1 next row
   * - 91
     - 11
     - 28
     - unit 1 next row
   * - 93
     - 13
     - 31
     - unit 2 next row

The four-row prefetch buffer is the next-row register of each unit and one
spare row, all in ``vfe_weight_port``. A unit's parameter register takes its
next row at the end of the cycle before the row's first channel and selects
one of the four channels by a counter. The next point reads its layer-1
weights in cycles 84 to 90, where unit 1 needs row 27. Row 27 is therefore
read in cycle 44 into the spare row and moves to unit 1's next row at the end
of cycle 87.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Unit
     - Parameter register loads (end of cycle)
     - Rows
   * - 0
     - 15, 19, ... 43, then 48 and 91
     - 8 to 15, then 24 and 25
   * - 1
     - 55, 59, ... 83, then 87, 91 and 95
     - 16 to 23, then 26, 27 and 28
   * - 2
     - 48, 91 and 95
     - 29, 30 and 31

WA and the feature memories
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - Cycles of a point
     - Cycles modulo 80
   * - WA read
     - 19 to 82, row = cycle - 19
     - 19 to 79 and 0 to 2
   * - F0 to F3 read
     - 40
     - 40
   * - F0 to F3 write
     - 106
     - 26

Port claims
-----------

No SRAM port is claimed twice in one cycle. The 31 WB reads of a point fall
on 31 different cycles modulo 80, so they never meet the reads of the point
before or after it. WA is read in 64 consecutive cycles, which leaves 16
cycles of each slot free. F0 to F3 are read in cycle 40 and written in cycle
26 modulo 80. The weight window is granted only while no tile is open or
draining, which is after the last point's cycle 106, and the drain reads F0 to
F3 only after that write. The requantizer units are shared in the same way.
Unit 0 takes pass-1 channels in cycles 88 to 95 (8 to 15 modulo 80) and the
next point's layer-1 channels from cycle 96. Unit 1 takes its last pass-0
channel from bank B in cycle 87, at whose end bank B is loaded with pass 1.

Concurrent assertions check every place where requesters meet:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Checked
   * - ``vfe_weight_port``
     - WA and WB schedule reads against the window, the two phases of the WB
       and WA timetables against each other, the sources of unit 1's next
       row, the window only with no point in flight
   * - ``vfe_maxpool``
     - each of F0 to F3, max-pool access against the drain
   * - ``vfe_mlp``
     - a point off the 80-cycle grid only with the pipeline empty

Read-modify-write of a voxel
----------------------------

Points of one voxel are at least 80 cycles apart. A point writes its voxel in
its cycle 106, and the next point reads it in its own cycle 40, which is
cycle 120 or later of the first point. The row therefore holds the merged
features before it is read again, and no bypass is needed. The hash answer is
held only until the next point's cycle 20 (cycle 100 of this point), so the
max-pool copies it in cycle 39 and keeps it until its next copy in cycle 119.
The first point of a voxel takes the old features as zero, so a new voxel
needs no clearing of its row.
