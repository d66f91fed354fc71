=======================
Euphrates-VFE interface
=======================

Euphrates-VFE takes lidar points on a 64-bit AXI4-Stream and is configured
through a 32-bit AXI4-Lite port, both on its north edge. It sends the voxels of
each tile on a 128-bit AXI4-Stream on its south edge. The camera ISP's 288-bit
stream to the NPU crosses it from the west edge to the east edge. The function
behind these ports is defined in *Euphrates-VFE specification*.

Every input goes straight into a flop and every output comes straight from a
flop. The exceptions are the ready inputs ``vox_tready``, ``csr_bready`` and
``csr_rready``, which drive the load enable of their output register slice in
the same cycle. Apart from these three, only the resets, ``scan_en`` and the
valid inputs ``pt_tvalid``, ``csr_awvalid``, ``csr_wvalid`` and
``csr_arvalid``, which pass one gate before their flop, reach logic before a
flop.


Ports
=====

The budget is the time a port path has inside the block, derived in
*Euphrates-VFE specification*, section Timing budget. The external delays are
420 ps for ``pt_*``, 470 ps for ``vox_*``, 750 ps for ``csr_*``, 515 ps for
``isp_*`` and half the clock period for the resets. In scan shift every port
has 4 ns of the 10 ns period outside the block. Inputs are timed as driven by
BUFx4_ASAP7_75t_L, and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 16 36

   * - Port
     - Width
     - Direction
     - Clock
     - Budget (ns)
   * - ``clk``
     - 1
     - in
     -
     - Period 0.9375
   * - ``lite_clk``
     - 1
     - in
     -
     - Period 1.875
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - 0.4388
   * - ``lite_rst_n``
     - 1
     - in
     - ``lite_clk``
     - 0.9075
   * - ``pt_tdata``
     - 64
     - in
     - ``clk``
     - 0.4875
   * - ``pt_tuser``
     - 1
     - in
     - ``clk``
     - 0.4875
   * - ``pt_tlast``
     - 1
     - in
     - ``clk``
     - 0.4875
   * - ``pt_tvalid``
     - 1
     - in
     - ``clk``
     - 0.4875
   * - ``pt_tready``
     - 1
     - out
     - ``clk``
     - 0.4875
   * - ``csr_awaddr``
     - 12
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_awvalid``
     - 1
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_awready``
     - 1
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_wdata``
     - 32
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_wstrb``
     - 4
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_wvalid``
     - 1
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_wready``
     - 1
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_bresp``
     - 2
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_bvalid``
     - 1
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_bready``
     - 1
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_araddr``
     - 12
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_arvalid``
     - 1
     - in
     - ``lite_clk``
     - 1.095
   * - ``csr_arready``
     - 1
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_rdata``
     - 32
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_rresp``
     - 2
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_rvalid``
     - 1
     - out
     - ``lite_clk``
     - 1.095
   * - ``csr_rready``
     - 1
     - in
     - ``lite_clk``
     - 1.095
   * - ``vox_tdata``
     - 128
     - out
     - ``clk``
     - 0.4375
   * - ``vox_tuser``
     - 2
     - out
     - ``clk``
     - 0.4375
   * - ``vox_tlast``
     - 1
     - out
     - ``clk``
     - 0.4375
   * - ``vox_tvalid``
     - 1
     - out
     - ``clk``
     - 0.4375
   * - ``vox_tready``
     - 1
     - in
     - ``clk``
     - 0.4375
   * - ``isp_in``
     - 288
     - in
     - ``clk``
     - 0.3925
   * - ``isp_out``
     - 288
     - out
     - ``clk``
     - 0.3925
   * - ``scan_en``
     - 1
     - in
     - both
     - 5.970 in shift, held at 0 in func
   * - ``scan_in``
     - 17
     - in
     - [15:0] ``clk``, [16] ``lite_clk``
     - 5.970 in shift
   * - ``scan_out``
     - 17
     - out
     - [15:0] ``clk``, [16] ``lite_clk``
     - 5.970 in shift

Bit n of ``scan_in`` and ``scan_out`` is the input and output of chain n.
Chains 0 to 15 are on ``clk`` and chain 16 on ``lite_clk``. In the RTL,
``scan_in`` is unread and ``scan_out`` is 0, and the chains exist only in the
netlist.

The 1.2 GHz grade of release 1.2 has the same ports with ``clk`` at 0.8333
ns and ``lite_clk`` at 1.6666 ns. Each port class keeps its share of the
period outside the block, and the budgets become the following. Scan shift is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - External delay (ps)
     - Budget (ns)
   * - ``pt_*``
     - ``clk``
     - 373
     - 0.4303
   * - ``vox_*``
     - ``clk``
     - 418
     - 0.3853
   * - ``isp_*``
     - ``clk``
     - 458
     - 0.3453
   * - ``csr_*``
     - ``lite_clk``
     - 666
     - 0.9706
   * - ``rst_n``
     - ``clk``
     - 416.65
     - 0.3867
   * - ``lite_rst_n``
     - ``lite_clk``
     - 833.3
     - 0.8033


Point stream
============

A tile is a header beat followed by the tile's point beats, and its last beat
carries ``pt_tlast``. Coordinates are signed 16-bit centimetres.

.. list-table::
   :header-rows: 1
   :widths: 12 12 15 15 15 31

   * - Beat
     - ``pt_tuser[0]``
     - [15:0]
     - [31:16]
     - [47:32]
     - [63:48]
   * - Header
     - 1
     - Origin x
     - Origin y
     - Origin z
     - Tile number (unsigned)
   * - Point
     - 0 (ignored within a tile)
     - x
     - y
     - z
     - [55:48] intensity (unsigned), [63:56] ignored

The input is in one of four states. Cycle 0 of a beat is the cycle in which
``pt_tvalid`` and ``pt_tready`` are both high. Each state change takes place at
the edge after the one that completes the handshake causing it, so the new
state holds from cycle 2 of that beat.

.. list-table::
   :header-rows: 1
   :widths: 10 20 34 36

   * - State
     - Entered
     - ``pt_tready``
     - Beats
   * - CLEAR
     - When ``rst_n`` is released
     - Low
     - None accepted
   * - IDLE
     - After CLEAR, and in cycle 2 of the beat with ``vox_tlast``
     - With ``enable`` = 1 and no weight access pending, high in alternate
       cycles from the second cycle of IDLE on, and never in two cycles in a
       row. Otherwise low.
     - A header opens a tile and copies the pitches and shifts. A header with
       ``pt_tlast`` is an empty tile and goes to DRAIN. Any other beat is
       discarded and counted in DISCARDS, ``pt_tlast`` included.
   * - TILE
     - At the handshake of a header without ``pt_tlast``
     - High in cycles 2 + 80n (n = 0, 1, 2 and on) counting the header's
       handshake as cycle 0, whether ``pt_tvalid`` is high or not
     - Every beat is a point and ``pt_tuser`` is ignored. A slot without
       ``pt_tvalid`` passes unused. The beat with ``pt_tlast`` ends the tile.
   * - DRAIN
     - At the handshake of the tile's last beat, or of a header with
       ``pt_tlast``
     - Low
     - None accepted

While ``rst_n`` is in effect, ``pt_tready`` is low as well (see Resets).


Voxel stream
============

The drain of a tile with V voxels (0 to 256) sends, in this order, one header
beat, ceil(V/4) coordinate beats, 4V feature beats and 64 slot-map beats.
``vox_tuser`` gives the section of each beat, and ``vox_tlast`` is set on the
last slot-map beat only. An empty tile sends its header and the 64 slot-map
beats.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Section
     - ``vox_tuser``
     - Beat contents
   * - Header
     - 0
     - [15:0] tile number, [31:16] voxel count V, [47:32] points accepted in
       the tile, [63:48] range drops, [79:64] probe-cap drops, [95:80]
       voxel-cap drops, [127:96] zero. The four counts saturate at 65535.
   * - Coordinates
     - 1
     - Beat b, entry e (0 to 3) in bits [32e+31:32e], is the AL word of voxel
       4b + e: [31:25] point count, [24:20] z, [19:10] y, [9:0] x. Entries
       past V are zero.
   * - Features
     - 2
     - For voxel v = 0 to V - 1, beats m = 0 to 3. Byte i of beat m (bits
       [8i+7:8i]) is feature 16m + i of voxel v.
   * - Slot map
     - 3
     - Beat b (0 to 63), entry e (0 to 7) in bits [16e+15:16e], is slot
       8b + e: bit 15 valid, bits [7:0] voxel index, other bits zero. Slot 511
       (beat 63, entry 7) does not exist and reads zero.

The points accepted in a tile are all its point beats, dropped and out of range
included. The point count of a voxel saturates at 127.

The output register slice loads when ``vox_tvalid`` is low or ``vox_tready`` is
high. Any pattern of back-pressure is allowed, and no beat is lost or repeated.
While ``vox_tvalid`` is high and ``vox_tready`` is low, the beat holds. The input
accepts nothing until the drain has ended, so back-pressure on the voxel stream
reaches the point stream.


Control registers
=================

The control registers are an AXI4-Lite slave on ``lite_clk`` with 12-bit
addresses and 32-bit data. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 17 50

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0 (``lite_rst_n``)
     - [0] ``enable``
   * - 0x004
     - STATUS
     - RO
     - 0 (``rst_n``)
     - [0] ready, [1] idle, [2] tile open, [3] draining
   * - 0x008
     - PITCH_X
     - RW
     - 0 (``lite_rst_n``)
     - [15:0] reciprocal pitch of x, Q0.16
   * - 0x00C
     - PITCH_Y
     - RW
     - 0 (``lite_rst_n``)
     - [15:0] reciprocal pitch of y, Q0.16
   * - 0x010
     - PITCH_Z
     - RW
     - 0 (``lite_rst_n``)
     - [15:0] reciprocal pitch of z, Q0.16
   * - 0x014
     - SHIFT
     - RW
     - 0 (``lite_rst_n``)
     - [4:0] layer-1 shift, [12:8] layer-2 shift
   * - 0x020
     - POINTS
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x024
     - RANGE_DROPS
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x028
     - PROBE_DROPS
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x02C
     - VOXEL_DROPS
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x030
     - TILES
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x034
     - DISCARDS
     - RO
     - 0 (``rst_n``)
     - Counter
   * - 0x040
     - WIN_ADDR
     - RW
     - 0 (``lite_rst_n``)
     - [2:0] word, [8:3] row, [9] memory (0 WA, 1 WB)
   * - 0x044
     - WIN_DATA
     - RW
     - Memory contents
     - Word of the addressed row, reached through the core

Accesses follow these rules:

- A register is selected by address bits [11:2], and bits [1:0] are ignored.
- AW and W may arrive in either order. A write is ready to be performed once
  AW and W have been received and the previous write's response has been
  taken, and a read once AR has been received and the previous read's response
  has been taken.
- The slave holds at most one write and one read besides the responses that
  wait for ``csr_bready`` and ``csr_rready``, and performs at most one access a
  cycle. When a write and a read are ready in the same cycle, the write is
  performed first and the read at a later edge, so the read returns the new
  value.
- A WIN_DATA access is performed from its request to the core until its
  response. An access that becomes ready while another is being performed is
  performed after that one is answered.
- Writes honour ``csr_wstrb`` byte by byte, on the RW registers and on
  WIN_DATA.
- Writes to RO or unmapped addresses are ignored and answered OKAY. Reads of
  unmapped addresses return 0 with OKAY.
- ``csr_bresp`` and ``csr_rresp`` are 0 (OKAY) or 2 (SLVERR). ``csr_rdata``
  is 0 with SLVERR.
- Every access is answered (``csr_bvalid`` or ``csr_rvalid`` raised) within 32
  ``lite_clk`` cycles after it has been performed.

The core copies PITCH_X, PITCH_Y, PITCH_Z and SHIFT when it accepts a header,
and holds the copies for the tile. A write to them during a tile takes effect
at the next header.

Counters
--------

The counters are 32 bits wide and wrap. They live in the core, are cleared by
``rst_n`` (see Resets) and are not touched by ``lite_rst_n``. Each point's
counts, and DISCARDS for each discarded beat, are updated within 24 cycles of
the handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - POINTS
     - Point beats accepted in open tiles, in range or not
   * - RANGE_DROPS
     - Points whose voxel coordinate is out of range
   * - PROBE_DROPS
     - Points dropped after eight probes without a decision
   * - VOXEL_DROPS
     - Points of a new voxel dropped because the tile already has 256 voxels
   * - TILES
     - Tiles drained, counted at the handshake of the beat with ``vox_tlast``
   * - DISCARDS
     - Beats accepted and discarded with no tile open

Status
------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Set when
   * - 0
     - ready
     - The core is out of reset and the hash table has been cleared
   * - 1
     - idle
     - ready is set and the input is in IDLE (no tile open, no drain)
   * - 2
     - tile open
     - The input is in TILE
   * - 3
     - draining
     - The input is in DRAIN

A read performed at a later edge than a state change sees the new state. idle
therefore reads 0 for any read performed two or more edges after the handshake
of a header.

Weight window
-------------

Software reaches WA and WB one 32-bit word at a time. WIN_ADDR selects the
memory, the row and the word. A read of WIN_DATA returns the word, and a write
changes the bytes of the word selected by ``csr_wstrb``. The core performs each
access as a read of the 256-bit row, followed for a write by the merge and a
write of the row. After each access answered OKAY, WIN_ADDR[8:0] increases by
one and wraps from 511 to 0, while WIN_ADDR[9] stays. 512 accesses from word 0
therefore walk through a whole memory. A write with ``csr_wstrb`` = 0 changes
nothing, but it is answered OKAY and increments the address.

An access is refused with SLVERR when STATUS.ready is 0, or when a tile is open
or draining. A refused access changes neither the memory nor WIN_ADDR, except
in the case of a core reset during the access (see Where requests meet). The
layout of the weights, biases and scales in the rows is given in
*Euphrates-VFE specification*, section Memory layouts.


Resets
======

For either domain, let E0 be the first rising edge of its clock at which its
reset is sampled low, and E1 the first later edge at which it is sampled high.
The domain is in reset from E0 until E1.

- The ready and valid outputs of the domain's ports are low in every cycle that
  begins at or after E0 and before E1. For ``rst_n`` these are ``pt_tready`` and
  ``vox_tvalid``. For ``lite_rst_n`` they are ``csr_awready``, ``csr_wready``,
  ``csr_bvalid``, ``csr_arready`` and ``csr_rvalid``. No handshake completes at
  any edge after E0 up to and including E1.
- A beat or request accepted at E0 itself is lost.
- From the second core clock edge after E0 of ``rst_n`` until the reset ends,
  the counters and STATUS read 0.
- The first cycle after the reset is the cycle that begins at E1.
- After ``rst_n``, the clear of the hash table takes 256 cycles. STATUS.ready
  rises, and ``pt_tready`` can first be high, between 256 and 260 cycles after
  E1.

The two resets may be asserted and released in any order. The crossing bus has
no reset and passes data through both.


Where requests meet
===================

The table gives what is seen at the ports and registers wherever two requests
can meet on one address or resource. Where both outcomes can occur, the order
is free and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - WIN_DATA access while a tile is open or draining
     - SLVERR. The memory, WIN_ADDR and the tile are unchanged.
   * - WIN_DATA access while ``rst_n`` is in effect
     - SLVERR without a request to the core. STATUS.ready reads 0.
   * - WIN_DATA access while the table is being cleared
     - SLVERR without a request to the core. STATUS.ready reads 0.
   * - ``rst_n`` falls while a WIN_DATA access is outstanding
     - SLVERR, given once the core has dropped its acknowledge. The addressed
       word holds its old or its new value (order free), and WIN_ADDR is
       unchanged. This holds for a pulse of one cycle, because ready stays 0
       through the clear. An access whose response is raised at E0 or at the
       next core clock edge can still be answered OKAY, with the access
       performed and WIN_ADDR incremented (order free).
   * - ``lite_rst_n`` falls while a WIN_DATA access is outstanding
     - The master gets no response. The core finishes the access it has
       started, so the word may be written (order free). After E1, the next
       WIN_DATA access waits until the core has dropped its acknowledge of the
       old one.
   * - WIN_DATA access in IDLE with ``enable`` = 1 while a header is offered
     - Order free. Either the header is accepted first, the tile opens and the
       access gets SLVERR, or the access is answered OKAY first and the header
       is accepted after it. ``pt_tready`` is low from the third core clock
       edge after the access is ready to be performed until the second edge
       after its response is raised.
   * - Header during a drain
     - It waits, with ``pt_tready`` low, until the drain ends, and is then
       accepted under the IDLE rule.
   * - Header inside an open tile
     - Taken as a point, because ``pt_tuser`` is ignored in a tile. Its bits
       are decoded as x, y, z and intensity, it counts in POINTS, and its
       ``pt_tlast`` ends the tile.
   * - Beats with no tile open
     - In IDLE with ``enable`` = 1, each is accepted, discarded and counted in
       DISCARDS, ``pt_tlast`` included, with no drain and no output, until the
       next header. With ``enable`` = 0 nothing is accepted.
   * - ``enable`` written to 0 during a tile
     - The tile finishes and drains. Afterwards ``pt_tready`` stays low.
   * - ``enable`` written to 0 in IDLE while a beat is offered
     - A beat whose handshake completes before the write reaches the core is
       taken as usual (order free). Once a read of STATUS sent after the
       write's response returns idle = 1, no tile is open and no beat is
       accepted until ``enable`` is written to 1.
   * - Configuration write and a header
     - A write answered before the header's handshake is used by that tile. A
       write answered in the same cycle or later is used by that tile or from
       the next header (order free).
   * - Write and read of one register in the same cycle
     - The write is performed first, and the read returns the new value. For
       WIN_DATA the read follows the write's core access, at the incremented
       address if the write was answered OKAY. In the same way, a read of
       WIN_ADDR together with a WIN_DATA write returns the address after the
       write.
   * - Read of a counter or STATUS as it changes
     - The value before or after the change (order free).
   * - ``rst_n`` alone, in mid-tile or mid-drain
     - ``pt_tready`` and ``vox_tvalid`` fall as given in Resets. The tile is
       lost, and a drain in progress stops without ``vox_tlast``. The counters
       and STATUS read 0. The control registers keep their values and the
       ``csr_*`` port keeps working, with WIN_DATA refused. After the clear,
       with ``enable`` still 1, the rest of the old tile is discarded and
       counted in DISCARDS until the next header.
   * - ``lite_rst_n`` alone
     - The ``csr_*`` ready and valid outputs fall as given in Resets, and
       outstanding transactions get no response. The registers return to their
       reset values, so ``enable`` is 0. An open tile finishes with the
       configuration copied at its header and drains, and then ``pt_tready``
       stays low. The counters and STATUS are kept.
   * - First cycle after ``rst_n`` ends
     - ``pt_tready`` is low, so a beat offered then waits for the end of the
       clear and is then taken under the IDLE rule. ``vox_tvalid`` is low.
       STATUS reads ready = 0 and the counters read 0, and WIN_DATA accesses
       are refused until ready is set.
   * - First cycle after ``lite_rst_n`` ends
     - ``csr_bvalid`` and ``csr_rvalid`` are low. ``csr_awready``,
       ``csr_wready`` and ``csr_arready`` are low in this cycle and high in the
       next, so an access offered now is accepted at the end of the second
       cycle. The registers read their reset values.


Integration notes
=================

Clocks and resets
-----------------

``lite_clk`` is ``clk`` divided by two, and its rising edges must coincide with
every other rising edge of ``clk`` at the block's pins. The SoC must derive
both from one source with matched delays, because paths between the domains are
timed as synchronous. Each reset is synchronous to its clock. The AXI4-Lite
master
must be reset together with ``lite_rst_n``, because transactions outstanding at
the reset get no response. ``scan_en`` must be 0 in functional operation.

Point sorter
------------

Within a tile the block takes one beat every 80 cycles, so the sorter should
keep ``pt_tvalid`` high while it has points, to use each slot. Beats sent
before the first header, or after a core reset until the next header, are
discarded and counted. The sorter drives ``pt_tuser[0]`` = 0 on point beats,
because a point beat with 1 that arrives with no tile open, as after a core
reset, opens a tile.

Loading weights and configuration
---------------------------------

The weights in WA and WB survive both resets, but are random after power-up,
so they must be loaded before the first tile:

1. Wait for STATUS.ready = 1.
2. Write CTRL = 0.
3. Once the write of step 2 has been answered, read STATUS until idle = 1. No
   tile can open from then on, so no window access is refused unless the core
   is reset.
4. Write WIN_ADDR = 0x000 and 512 words to WIN_DATA for WA rows 0 to 63. Then
   write WIN_ADDR = 0x200 and 256 words for WB rows 0 to 31.
5. Write PITCH_X, PITCH_Y, PITCH_Z and SHIFT.
6. Write CTRL = 1.

All responses must be OKAY. An SLVERR during the load means that the core was
reset, and the load is restarted once ready is set again. The same procedure
changes weights between tiles. Pitches and shifts alone can be written at any
time, and they are used from the first header accepted after the write has been
answered. After ``lite_rst_n`` they are 0 and
must be written again before ``enable`` is set.

South engine
------------

Each tile starts with a header beat (``vox_tuser`` = 0). A core reset can cut a
drain short without ``vox_tlast``, so the engine should start a new tile at
each header beat. The tile number identifies the tile's origin, and the voxel
coordinates are in voxel units from that origin (x and y 0 to 1023, z 0 to 31).
Voxel indices follow the order in which the voxels first appeared.

The slot map lets the engine find a voxel from its coordinate without a search
of the list. It computes the home slot exactly as the block does, with the key
permutation and the reduction mod 511 of *Euphrates-VFE specification*,
section Voxel key and home slot, and probes as the block does::

    home = P(x, y, z) mod 511
    for k = 0 to 7:
        s = (home + k) mod 511
        if slot s is not valid: stop, the voxel is absent
        v = voxel index in slot s
        if coordinate v is (x, y, z): stop, the voxel is v
    the voxel is absent

Slots are not emptied within a tile, so this finds all voxels of the tile and
stops at the first empty slot. The permutation is part of the interface, and
the engine must change with it.

Crossing bus
------------

``isp_out`` in cycle t + 2 equals ``isp_in`` in cycle t, for all 288 bits. The
bus has no other logic and no reset, and it passes data through both resets.
In scan shift its flops are on the chains, so ``isp_out`` then carries scan
data.
