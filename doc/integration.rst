=========================
Euphrates-VFE integration
=========================

Euphrates-VFE is delivered as one flat ASAP7 hard block of 213.03 x 142.02 um.
Its signal pins lie on all four die edges, on M5 at the north and south edges
and on M4 at the west and east edges. Signals are routed on M2 to M7, and the
supply grid has straps on M7, M8 and M9. The LEF abstract blocks M1 to M9 over
the whole outline, so no SoC wire can cross the block on those layers.

The protocols behind the ports are specified in *Euphrates-VFE interface* and
the function in *Euphrates-VFE specification*. Every figure below comes from
the layout of release 1.0, run signoff-5 (commit eb47815), unless its table
names another source.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Clock
     - Period
     - Domain
     - Pin
   * - ``clk``
     - 0.9375 ns (1.0667 GHz)
     - Core and crossing
     - North edge, x = 110.652 um
   * - ``lite_clk``
     - 1.875 ns (533.3 MHz)
     - Control registers
     - North edge, x = 110.700 um

``lite_clk`` is ``clk`` divided by two outside the block. Its rising edges must
coincide at the block's pins with every other rising edge of ``clk``, because
the paths between the two domains are timed as synchronous with one core
period and have no synchronizer. Both clocks must therefore come from one
source with matched delays to the two pins. In scan shift both run at 10 ns
with their rising edges aligned.

Insertion delay
---------------

Each clock has its own tree inside the block, and the root of the
``lite_clk`` tree is delayed so that its mean insertion matches that of
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Corner
     - Clock
     - Arrival at the registers, min, mean, max (ps)
     - Clock tree path of the Liberty view, min to max (ps)
   * - SS
     - ``clk``
     - 213.5, 246.3, 265.3
     - 129.1 to 256.5
   * - SS
     - ``lite_clk``
     - 233.6, 254.3, 266.3
     - 228.3 to 275.4
   * - FF
     - ``clk``
     - 126.6, 149.0, 162.8
     - 81.7 to 162.1
   * - FF
     - ``lite_clk``
     - 131.4, 143.8, 151.0
     - 130.3 to 156.7

The arrivals at the registers are those of the clock report (``make
clock-report``) on the signoff-5 layout, each taken midway between the early
and the late arrival at a register's clock pin. Their means equal the mean
insertion of the flow's final report. The clock tree paths are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the committed
Liberty views at a transition of 20 ps on the clock pin, and they span every
clock pin of the tree. ``make view-figures`` prints the paths and the mean
insertion from the committed views and the flow log.

The port budgets count from the mean insertion. The SoC must balance its tree
so that its flops at each interface are clocked at the same time as the
block's registers. The edge at the block's clock pins must therefore lead the
edge at those SoC flops by the mean insertion of the corner. Any skew between
the SoC's flops and the block's mean arrival comes out of the SoC's share of
each port path. The SoC drives both clock pins with aligned edges and balances
them to the same arrival, because the block already aligns ``lite_clk`` with
``clk`` inside.

The input registers of the data ports (``pt_*``, the ``csr_*`` inputs,
``isp_in`` and ``vox_tready``) are clocked 30 ps ahead of the rest of their
tree at SS. The lead saves delay cells on their hold, which is checked
against a reference register with no common clock path (*Euphrates-VFE
specification*, section Insertion and skew). These registers are the earliest
of the ``clk`` tree at SS. The SoC must still balance to the mean insertion
and not to the earliest arrival, because the sign-off run meets the port
budgets with the lead in place and the hold figures below include it.


Resets
======

Both resets are synchronous and active low, and each is sampled at the rising
edges of its own clock. Each domain can be reset alone, and the two resets may
be asserted and released in any order. A reset input has half its clock period
outside the block. The ready and valid flops of a domain's ports take the
reset pin itself and close at the first edge that samples it low. The rest of
the domain resets from a registered copy one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 28 40

   * - Reset
     - Clock
     - Budget (ns)
     - Outputs held low while in reset
     - Effect
   * - ``rst_n``
     - ``clk``
     - 0.4388
     - ``pt_tready``, ``vox_tvalid``
     - Clears the core, the counters and the status. An open tile and any
       drain in progress are lost, and the SRAMs keep their contents. After
       the release the hash table is cleared, and ``pt_tready`` can first be
       high 256 to 260 cycles later. The control registers keep their values.
   * - ``lite_rst_n``
     - ``lite_clk``
     - 0.9075
     - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``,
       ``csr_rvalid``
     - Returns the control registers to their reset values, which clears
       ``enable``. Outstanding AXI4-Lite transactions get no response, so the
       master must be reset together with ``lite_rst_n``. An open tile
       finishes and drains.

The exact cycles, from the first edge that samples a reset low to the first
edge that samples it high, are given in *Euphrates-VFE interface*, section
Resets. The crossing bus has no reset and passes data through both.


Ports
=====

Every input goes straight into a flop and every output comes straight from a
flop, except ``vox_tready``, ``csr_bready`` and ``csr_rready``. These three
drive the load enable of their output register slice in the same cycle. The
valid inputs ``pt_tvalid``, ``csr_awvalid``, ``csr_wvalid`` and
``csr_arvalid`` pass one gate before their flop.

In the layout each input that the block reads drives one cell only, the
buffer that the flow inserts at its pin or a hold cell in front of that
buffer. Each output is driven by a cell that drives nothing else. Where the
flop behind an output also feeds logic in the block, as for the AXI4-Lite
ready and valid outputs, ``csr_bresp[1]`` and ``scan_out``, that cell is a
buffer of its own.

.. list-table::
   :header-rows: 1
   :widths: 15 35 10 10 15 15

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside (ns)
     - Budget (ns)
   * - Point stream
     - ``pt_tdata[63:0]``, ``pt_tuser``, ``pt_tlast``, ``pt_tvalid`` in,
       ``pt_tready`` out
     - North
     - ``clk``
     - 0.420
     - 0.4875
   * - Voxel stream
     - ``vox_tdata[127:0]``, ``vox_tuser[1:0]``, ``vox_tlast``,
       ``vox_tvalid`` out, ``vox_tready`` in
     - South
     - ``clk``
     - 0.470
     - 0.4375
   * - Control registers
     - ``csr_*``, AXI4-Lite with 12-bit addresses and 32-bit data
     - North
     - ``lite_clk``
     - 0.750
     - 1.095
   * - Crossing
     - ``isp_in[287:0]`` in, ``isp_out[287:0]`` out
     - West, east
     - ``clk``
     - 0.515
     - 0.3925
   * - Resets
     - ``rst_n``, ``lite_rst_n``
     - North
     - Own
     - Half a period
     - 0.4388, 0.9075
   * - Scan
     - ``scan_en``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
     - North
     - Both
     - 4.0 in shift
     - 5.970 in shift

The budget is the time that a port path has inside the block. The time outside
belongs to the neighbour, counted from the balanced edge at its flops. For an
input it covers the neighbour's clock-to-output, logic and wire up to the pin,
and for an output the wire and logic from the pin to the neighbour's flop with
its setup. The budget already allows for the 30 ps setup uncertainty. The
minimum external delay is 0 on every port. Inputs are timed as driven by
``BUFx4_ASAP7_75t_L`` and outputs as loaded with 10 fF, so a weaker driver or
a heavier load comes out of the neighbour's share.

What each neighbour must meet
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Requirement
   * - Point sorter
     - Drives ``pt_*`` to the pins within 420 ps of its clock edge, and
       takes ``pt_tready`` into a flop within 420 ps of the pin. Within a tile
       the block takes one beat every 80 cycles, so the sorter should hold
       ``pt_tvalid`` high while it has points.
   * - Convolution engine
     - Takes ``vox_*`` into flops within 470 ps of the pins, and drives
       ``vox_tready`` to the pin within 470 ps of its clock edge, because the
       block loads its output slice with it in the same cycle. It starts a
       new tile at every header beat, since a core reset can cut a drain
       short without ``vox_tlast``.
   * - AXI4-Lite master
     - Meets 750 ps on ``lite_clk`` in both directions. It is reset together
       with ``lite_rst_n``.
   * - ISP and NPU
     - The crossing takes exactly two cycles. ``isp_out`` in cycle t + 2
       equals ``isp_in`` in cycle t for all 288 bits, with no valid, no reset
       and no other logic. The first stage lies within 10 um of the west edge
       and the second within 10 um of the east edge. The ISP drives
       ``isp_in`` and the NPU takes ``isp_out`` within 515 ps each. While
       the chains shift, ``isp_out`` carries scan data.

Hold at the ports
-----------------

The table gives the hold side of each interface at FF and SS from the
committed Liberty views of run signoff-5, at transitions of 20 ps and a load
of 10 fF. For an input it is the largest hold requirement after the edge at
the block's clock pin, and for an output the earliest change after that edge.
The margin assumes that the SoC's flop is clocked at the block's mean
insertion of the same corner (see Insertion delay). For an input it is the
mean insertion less the requirement, which is how much skew the SoC's flop may
have when it launches with no delay. For an output it is the earliest change
less the mean insertion, which must cover the hold time of the SoC's flop and
its skew. ``make view-figures`` prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 15 15 15 15

   * - Ports
     - Direction
     - Clock
     - Requirement or earliest change at FF (ps)
     - Margin at FF (ps)
     - Requirement or earliest change at SS (ps)
     - Margin at SS (ps)
   * - ``pt_*``
     - in
     - ``clk``
     - 111.9
     - 37.1
     - 177.1
     - 69.2
   * - ``pt_tready``
     - out
     - ``clk``
     - 259.2
     - 110.2
     - 456.7
     - 210.4
   * - ``vox_tready``
     - in
     - ``clk``
     - 115.9
     - 33.1
     - 176.4
     - 69.9
   * - ``vox_*``
     - out
     - ``clk``
     - 188.0
     - 39.0
     - 319.5
     - 73.2
   * - ``csr_*``
     - in
     - ``lite_clk``
     - 119.5
     - 24.3
     - 203.7
     - 50.6
   * - ``csr_*``
     - out
     - ``lite_clk``
     - 211.5
     - 67.7
     - 381.1
     - 126.8
   * - ``isp_in``
     - in
     - ``clk``
     - 114.5
     - 34.5
     - 167.2
     - 79.1
   * - ``isp_out``
     - out
     - ``clk``
     - 196.2
     - 47.2
     - 330.2
     - 83.9
   * - ``rst_n``
     - in
     - ``clk``
     - 104.6
     - 44.4
     - 144.3
     - 102.0
   * - ``lite_rst_n``
     - in
     - ``lite_clk``
     - 114.0
     - 29.8
     - 188.8
     - 65.5
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - 119.8
     - 29.2
     - 184.7
     - 61.6
   * - ``scan_in[16]``
     - in
     - ``lite_clk``
     - 110.2
     - 33.6
     - 176.7
     - 77.6
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - 195.5
     - 46.5
     - 340.1
     - 93.8
   * - ``scan_out[16]``
     - out
     - ``lite_clk``
     - 187.2
     - 43.4
     - 335.9
     - 81.6

The setup side of every port is held to its budget by the sign-off run at SS.


Pin order
=========

The flow places each group of pins within a stretch of its edge, set in
``flow/settings/floorplan.tcl``, and writes the position of every pin into the
pin-order view. Its committed copy is ``views/vfe_top.pins``, with one line a
pin giving the edge, the pin's index on the edge, the port, the layer and the
pin's centre in um. The centre is measured from the die's west end on the
north and south edges and from its south end on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 8 26

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (um)
   * - North
     - ``pt_tdata[0]`` to ``pt_tdata[63]``, ``pt_tuser``, ``pt_tlast``,
       ``pt_tvalid``, ``pt_tready``
     - 68
     - M5
     - 60.684 to 63.900
   * - North
     - ``rst_n``, ``clk``, ``lite_clk``, ``lite_rst_n``
     - 4
     - M5
     - 110.604 to 110.748
   * - North
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[16]``, ``scan_out[0]`` to
       ``scan_out[16]``
     - 35
     - M5
     - 129.180 to 130.812
   * - North
     - ``csr_*`` by channel: AW, W, B, AR, R, each with its payload first,
       then valid, then ready
     - 106
     - M5
     - 140.604 to 145.644
   * - South
     - ``vox_tdata[0]`` to ``vox_tdata[127]``, ``vox_tuser[0]``,
       ``vox_tuser[1]``, ``vox_tlast``, ``vox_tvalid``, ``vox_tready``
     - 133
     - M5
     - 141.084 to 147.420
   * - West
     - ``isp_in[0]`` to ``isp_in[287]``
     - 288
     - M4
     - 3.132 to 16.908
   * - East
     - ``isp_out[0]`` to ``isp_out[287]``
     - 288
     - M4
     - 3.132 to 16.908

Within a group the pins stand on adjacent tracks 0.048 um apart. Each pin is
0.024 um wide and reaches 0.084 um into the die from its edge. Buses run in
ascending bit order from the west end of the north and south edges and from
the south end of the west and east edges. Each ``isp_out`` bit is level with
its ``isp_in`` bit, and both lie within the 22 um crossing band along the south
edge.


Power
=====

The block's supply pins are its M9 straps, and the SoC's grid must land on
them from above. M8 straps under them run across the core, over the SRAMs
too, and carry current sideways between the M9 straps. Positions are
strap centres in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 8 13 10 14 33 10 12

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - First strap
     - Straps a net
     - Extent
   * - M9
     - North-south
     - 1.6
     - 5.4
     - VSS at x = 2.97 um, VDD at x = 5.67 um
     - 39
     - Core height
   * - M8
     - East-west
     - 1.0
     - 4.0
     - VSS at y = 2.08 um, VDD at y = 4.08 um
     - 35
     - Core width
   * - M7
     - North-south
     - 0.416
     - 5.4
     - VSS at x = 2.97 um, VDD at x = 5.67 um
     - 39
     - Core height, broken over the SRAMs

The M9 straps of the two nets alternate 2.7 um apart. The M8 straps of the
two nets alternate 2 um apart with 1 um between them. An M7 strap of the
same net lies under the middle of every M9 strap. The via stacks from the
cell rails end on these M7 straps, so M8 holds nothing but its straps. The M7
straps are left out over the SRAMs, whose supply pins reach the M8 straps
through M5 stripes and via stacks of their own.

Run signoff-5 computed the static IR drop at TT (0.7 V) with the power of the
sustained-load workload and an ideal supply at the bump points of ``[power]``
in ``signoff/vfe.toml``. That model takes the SoC's bumps as a grid of about
50 um for each rail, 12 bumps a rail in three rows at y = 21, 71 and 121 um.
The VDD bumps stand over x = 16.47, 70.47, 119.07 and 167.67 um and the VSS
bumps over x = 46.17, 94.77, 143.37 and 191.97 um. Each bump is modelled as
the points of the three M9 straps of its net under a 16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Rail
     - Limit
     - Drop in the block
     - Left for the SoC grid above the block
   * - VDD
     - 2% (14 mV)
     - 1.24% (8.71 mV)
     - 0.76% (5.29 mV)
   * - VSS
     - 2% (14 mV)
     - 1.20% (8.38 mV)
     - 0.80% (5.62 mV)

The worst point on VDD lies near the east edge at y = 21.3 um, and that on VSS
near the south-west corner. The drop of any SoC grid between the bumps and the
block's M9 straps adds to the block's own drop, so that grid may take only
what the table leaves at these currents. Bumps placed otherwise than in the
model change the block's drop, and it must then be computed again with the
SoC's bump map. The block's drop rests on the assumed SRAM powers.


Scan
====

The block has full scan with 17 chains. Every flop is an ``SDFH`` scan flop,
whose only output QN drives the next scan input, so a chain with an odd number
of flops inverts. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains are stitched by location after placement and stitched again once the
clock tree is built. The second stitch cuts the clock leaves into chains by
location and runs each chain from its latest leaf to its earliest. Nearly
every shift hop then runs from a launch clock no earlier than its capture
clock and needs no hold cell (*Euphrates-VFE specification*, section
Insertion and skew). The order of the flops on a chain therefore follows the
layout and its clock tree. The table gives the chains of the final netlist of
run signoff-5, as traced by the project's scan shift check.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 16 34

   * - Chains
     - Clock
     - Flops in each
     - Polarity
     - Ports
   * - 0 to 8
     - ``clk``
     - 599
     - Inverting
     - ``scan_in[8:0]``, ``scan_out[8:0]``
   * - 9 to 15
     - ``clk``
     - 598
     - Non-inverting
     - ``scan_in[15:9]``, ``scan_out[15:9]``
   * - 16
     - ``lite_clk``
     - 173
     - Inverting
     - ``scan_in[16]``, ``scan_out[16]``

The chains hold all 9,750 flops, the crossing stages included. They exist only
in the netlist. In the RTL ``scan_in`` is unread and ``scan_out`` is 0.

The chains shift with ``scan_en`` high and both clocks at 10 ns, rising edges
aligned. ``scan_en`` opens every clock gate and holds every SRAM disabled, so
shifting writes no SRAM. Each scan port has 4 ns of the 10 ns period outside
the block.

The constraints have two modes. Mode ``func`` (``constraints/vfe_func.sdc``)
holds ``scan_en`` at 0 by case analysis and mode ``shift``
(``constraints/vfe_shift.sdc``) holds it at 1. Capture with ``scan_en`` low is
therefore timed as functional operation. Because ``scan_en`` is a constant in
both modes, its own changes are not timed. It reaches every clock gate and
SRAM wrapper through a buffer tree of its own, and the tester must let it
settle before the next clock edge. ``scan_en`` must be 0 in functional
operation.


Sustained rate per tile
=======================

Within a tile the block takes one point every 80 cycles, 13.3 M points/s at
1.0667 GHz. Each tile adds a fixed overhead: the two cycles from the header to
the first slot, the 26 cycles by which the last point's latency of 106 cycles
exceeds its slot, and the drain. The last beat of a full tile's drain (256
voxels) follows the last point's last feature write by 1,792 cycles
(*Euphrates-VFE verification*, section Results), and the next header can be
taken in the third cycle after the handshake of the drain's last beat. A tile
of N points therefore takes at most

::

    T(N) = 2 + 80 (N - 1) + 106 + 1,792 + 3 = 80 N + 1,823 cycles

The three lidars deliver 7.5 M points/s, which the block keeps up with when

::

    N / (T(N) x 0.9375 ns)     >= 7.5 M points/s
    1,066.7 N                  >= 7.5 (80 N + 1,823)      in M/s
    466.7 N                    >= 13,672.5
    N                          >= 29.3

The tiles must therefore hold at least 30 points on average. Because T(N) is
linear in N, the bound holds for the mean tile size of any mix of tiles.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Points a tile
     - Cycles a tile
     - Time (us)
     - Rate (M points/s)
     - Overhead share
   * - 29
     - 4,143
     - 3.88
     - 7.47
     - 44%
   * - 30
     - 4,223
     - 3.96
     - 7.58
     - 43%
   * - 64
     - 6,943
     - 6.51
     - 9.83
     - 26%
   * - 256
     - 22,303
     - 20.91
     - 12.24
     - 8.2%
   * - 1,024
     - 83,743
     - 78.51
     - 13.04
     - 2.2%

The bound takes the drain of a full tile of 256 voxels. A tile with fewer
voxels sends fewer coordinate and feature beats and drains sooner, but the 64
slot-map beats take 512 cycles in every tile. Back-pressure on ``vox_tready``
lengthens the drain and lowers the rate.


Views
=====

``make signoff`` builds every view from a clean checkout into
``build/late/views/``. ``make committed-views`` copies the small ones into
``views/``, where they are committed, and the sign-off run holds each
committed view equal to the one just built. The committed views are those of
the layout of run signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 20 30 24 26

   * - View
     - File
     - Made by
     - Committed
   * - GDS
     - ``vfe_top.gds``
     - ``make finish``
     - No
   * - Final netlist
     - ``vfe_top.v``
     - ``make finish``
     - No
   * - DEF
     - ``vfe_top.def``
     - ``make finish``
     - No
   * - SPEF, SS and FF
     - ``vfe_top_ss.spef``, ``vfe_top_ff.spef``
     - ``make finish``
     - No
   * - LEF abstract
     - ``vfe_top.lef``
     - ``make finish``
     - ``views/vfe_top.lef``
   * - Pin order
     - ``vfe_top.pins``
     - ``make finish``
     - ``views/vfe_top.pins``
   * - SDC
     - ``vfe_top.sdc``
     - ``make finish``
     - ``views/vfe_top.sdc``
   * - Liberty, SS and FF
     - ``vfe_top_ss.lib``, ``vfe_top_ff.lib``
     - ``make views``
     - ``views/vfe_top_ss.lib``, ``views/vfe_top_ff.lib``
   * - Model SDC
     - ``vfe_top_model.sdc``
     - ``make views``
     - ``views/vfe_top_model.sdc``

The netlist leaves out the tap, filler and decap cells. The GDS holds the
cells' layouts, but its SRAMs are empty cells, because the kit ships no SRAM
layout. The two SPEF files hold the same wires, because the kit has one
extraction model for both corners. The SDC gives the functional constraints as
timed on the built trees, with the budgets counted against a reference register
of each clock. Each Liberty view was written in a session of its own corner
from the model SDC, which is ``constraints/vfe_func.sdc`` without its
``set_driving_cell`` lines, so that the port driver is not counted into the
arcs. Its header names the corner's process, voltage and temperature (SS
0.63 V and 100 C, FF 0.77 V and 0 C).

The kit's SRAM timing views are typical only (0.7 V, 25 C) and are used at
every corner with a 10% derate on their delays and on their setup and hold
values. The timing of the paths into and out of the
SRAMs, the power and the IR drop rest on them and on the assumed SRAM powers,
and are estimates. The port arcs of the Liberty views pass no SRAM. The
gate-level simulations use the project's SRAM models at zero delay, as
described in *Euphrates-VFE verification*, section Netlist simulations.


Release 1.1
===========

Release 1.1 changes the home slot of the voxel hash to (64 x + 496 y + 136 z
+ 16) mod 511, so that compact wall and ground patches keep every voxel at any
offset (*Euphrates-VFE release 1.1 hash ECO*). It is an ECO on the layout of
release 1.0, and its figures below come from run signoff-8, which signoff-10
and release-2 repeated.

For the sparse convolution engine, the slot-to-voxel map keeps its format, its
64 beats, its place at the end of the drain and its timing. Its contents
change, because each voxel lies in another slot. The engine's lookup computes
the home slot as the block does, so it must take the release 1.1 home slot
(*Euphrates-VFE interface*, section South engine, in the release 1.1
specification). An engine built for release 1.0 finds almost no voxel of a
release 1.1 tile. The coordinate list, the features, the voxel order and the
header are unchanged.

Everything else that this document gives for release 1.0 holds for release
1.1. The ECO keeps the outline, the pins and their order, the clock tree, the
scan chains and the place of every release 1.0 cell. It removes 32 cells of
the old home-slot logic and adds 82, and the router rewires the nets around
them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, functional and shift
     - +32.6 ps, +5,574 ps
     - +32.6 ps, +5,574 ps
   * - Hold slack at SS and FF
     - +18.7 ps, +5.0 ps
     - +18.9 ps, +5.0 ps
   * - Slowest path from the voxel registers at SS (flow timing)
     - +150.7 ps
     - +77.3 ps
   * - Power at TT, sustained workload
     - 66.4 mW
     - 66.4 mW
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.20%
     - 1.24%, 1.20%

The views of the ECO layout are built into ``build/eco/late/views/`` and
committed in ``views/release_1_1/`` (``make eco-committed-views``), beside
those of release 1.0 in ``views/``, and the ECO's sign-off run holds them
equal to the built ones. Test patterns made for release 1.0 capture the old
digit sum into ``u_core.u_hash.digit_sum_q`` and must be made again on the
release 1.1 netlist.


Release 1.2
===========

Release 1.2 is the 1.2 GHz speed grade of release 1.1, for the SoC whose
fabric clock runs at 1.2 GHz with an LPDDR5X-9600 memory. It has release
1.1's RTL, function and cycle behaviour, so the sparse convolution engine
sees release 1.1's voxel hash and slot map, and the throughput in cycles,
the point latency (106 cycles) and the crossing latency (two cycles) are
those of release 1.1. It is a new layout of release 1.1's RTL in the same
footprint: the die, the macro places and the LEF outline are release 1.1's,
and every pin is at release 1.1's place on the same layer, so its pin order
file is release 1.1's (``views/release_1_1/vfe_top.pins``).

What differs for the SoC is its timing. ``clk`` runs at 0.8333 ns and
``lite_clk`` at 1.6666 ns, still divided by two from ``clk`` and
phase-aligned with it at the block's pins. The port budgets keep their share
of the period and are given in *Euphrates-VFE interface*, section Ports
(373 ps outside for ``pt_*``, 418 ps for ``vox_*``, 458 ps for ``isp_*``,
666 ps for ``csr_*`` and half a period for the resets). The grade's views,
the Liberty views at SS and FF and the SDC among them, are built into
``build/g1200/late/views/`` and committed in ``views/release_1_2/``
(``make grade-committed-views``), and the grade's sign-off run holds them
equal to the built ones. An SoC must time the grade with these views and not
with release 1.1's. The grade's figures below come from run signoff-13,
release 1.1's from signoff-8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, 1.0667 GHz
     - Release 1.2, 1.2 GHz
   * - ``clk`` insertion, mean at SS and FF
     - 246.3 ps, 149.0 ps
     - 266.4 ps, 166.0 ps
   * - ``lite_clk`` insertion, mean at SS and FF
     - 254.3 ps, 143.8 ps
     - 283.8 ps, 161.5 ps
   * - Port-register skew (sign-off)
     - 32.4 ps of 46.9
     - 30.5 ps of 41.7
   * - Power at TT, sustained workload
     - 66.4 mW
     - 72.4 mW
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.20%
     - 1.36%, 1.30%

The power includes the limits' assumed 21 mW for the SRAMs, which does not
scale with the clock. The IR drop margins that the SoC grid may take shrink
by the grade's higher drop (see Power, which gives release 1.0's margins).
Test patterns must be made on the grade's own netlist, whose scan chains are
stitched anew.


Release 1.3
===========

Release 1.3 is release 1.1 in the smaller slot of the next SoC. It has
release 1.1's RTL, function, cycle behaviour, clocks and port budgets, so the
sparse convolution engine sees release 1.1's voxel hash and slot map, and the
throughput (80 cycles a point), the point latency (106 cycles) and the
crossing latency (two cycles) are those of release 1.1. What changes for the
SoC is the footprint, the pin positions and the bumps. Its views are built
into ``build/compact/late/views/`` and committed in ``views/release_1_3/``
(``make compact-committed-views``), and its sign-off run holds them equal to
the built ones. The figures below come from run signoff-16.

The die is 192.78 x 128.52 um (24,776.1 um2), 3:2 with the long side
east-west, with the core 189.54 x 126.36 um at 1.62 um from the east and
west edges and 1.08 um from the north and south edges, as in release 1.1.
The LEF abstract has that size, and the M9 supply straps are its pins.

Every edge keeps release 1.1's port order and layers (north and south on M5,
west and east on M4), and each group of ports sits on adjacent tracks
(0.048 um apart) as in release 1.1. Positions are the pin centres in um from
the die's lower left corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Edge
     - Group, in order
     - First pin
     - Last pin
   * - North
     - ``pt_tdata[0]`` to ``pt_tready`` (68)
     - 90.636
     - 93.852
   * - North
     - ``rst_n``, ``clk``, ``lite_clk``, ``lite_rst_n``
     - 96.396
     - 96.540
   * - North
     - ``scan_en`` to ``scan_out[16]`` (35)
     - 100.284
     - 101.916
   * - North
     - ``csr_awaddr[0]`` to ``csr_rready`` (106)
     - 119.532
     - 124.572
   * - South
     - ``vox_tdata[0]`` to ``vox_tready`` (133)
     - 127.260
     - 133.596
   * - West
     - ``isp_in[0]`` to ``isp_in[287]``
     - 3.084
     - 16.860
   * - East
     - ``isp_out[0]`` to ``isp_out[287]``
     - 3.084
     - 16.860

The full list is ``views/release_1_3/vfe_top.pins``. The crossing bus keeps
each ``isp_out`` bit level with its ``isp_in`` bit, one track (0.048 um)
lower than in release 1.1.

The sign-off takes the SoC's bumps over the block as 12 for each rail, in
three rows at 14.26, 64.26 and 114.26 um and four columns for each rail,
48.6 um apart, each bump a 16 um pad over three M9 straps of its rail:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rail
     - Bump columns, centre x in um
   * - VDD
     - 11.07, 59.67, 108.27, 156.87
   * - VSS
     - 35.37, 83.97, 132.57, 181.17

The M9 straps of VDD lie at 5.67 + 5.4k um and those of VSS at
2.97 + 5.4k um, so a bump map of the SoC that differs from this one must
still land each pad on straps of its own rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.3
   * - ``clk`` insertion, mean at SS and FF
     - 246.3 ps, 149.0 ps
     - 248.7 ps, 149.6 ps
   * - ``lite_clk`` insertion, mean at SS and FF
     - 254.3 ps, 143.8 ps
     - 247.0 ps, 143.2 ps
   * - Port-register skew (sign-off)
     - 32.4 ps of 46.9
     - 32.8 ps of 46.9
   * - Power at TT, sustained workload
     - 66.4 mW
     - 66.5 mW
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.20%
     - 1.11%, 0.93%

Test patterns must be made on release 1.3's own netlist, whose scan chains
are stitched anew.


Releases 1.4 and 1.4.1
======================

Release 1.4 is release 1.3 with 822 spare cells placed in the base layers,
and release 1.4.1 adds STATUS bit 4 (``drops``) to it in metal alone. Both
keep release 1.3's footprint, pins, pin order, bumps, clocks, port budgets
and function, so what integration reads of release 1.3 holds for both,
except the views and the figures below. Release 1.4's views are built into
``build/spare/late/views/`` and committed in ``views/release_1_4/``, release
1.4.1's into ``build/metal/late/views/`` and ``views/release_1_4_1/``; the
pin file of both is release 1.3's, which their sign-off runs hold equal to
the built one. Release 1.4.1 reads STATUS bit 4 as the patched interface
specification gives it; every other register, port and cycle is release
1.3's. The figures below come from the sign-off tries spare-try2 and
metal-try1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.4.1
   * - ``clk`` insertion, mean at SS and FF
     - 248.7 ps, 149.6 ps
     - 264.5 ps, 165.5 ps
     - 264.5 ps, 165.5 ps
   * - ``lite_clk`` insertion, mean at SS and FF
     - 247.0 ps, 143.2 ps
     - 266.7 ps, 153.2 ps
     - 266.7 ps, 153.2 ps
   * - Port-register skew (sign-off)
     - 32.8 ps of 46.9
     - 26.3 ps of 46.9
     - 26.3 ps of 46.9
   * - Power at TT, sustained workload
     - 66.5 mW
     - 66.7 mW
     - 66.7 mW
   * - Static IR drop, worst rail
     - 1.11%
     - 1.05%
     - 1.05%

Test patterns must be made on each release's own netlist. The spare flops
are on the chains (``clk`` chains 0 to 15 hold 9,632 flops, the
``lite_clk`` chain 179), and release 1.4.1's flag flop shifts like any other.

Spare inventory
---------------

The spares are named ``spare_NN_TYPE_K`` (island, cell type, count) and the
``lite_clk`` flops ``spare_NN_lite_SDFHx1_K``. Their places and the regions
are those of ``flow/spare_plan.txt``. After release 1.4.1 these are left, by
region (the gates RVT, the flops LVT):

.. list-table::
   :header-rows: 1
   :widths: 25 13 13 13 13 11 12

   * - Cell
     - band_west
     - band_east
     - lanes
     - north_west
     - north
     - Total
   * - INVx1
     - 16
     - 20
     - 34
     - 4
     - 13
     - 87
   * - INVx2
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - BUFx2
     - 8
     - 10
     - 17
     - 2
     - 7
     - 44
   * - BUFx4
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - HB1xp67
     - 9
     - 16
     - 23
     - 3
     - 9
     - 60
   * - NAND2x1
     - 8
     - 10
     - 17
     - 2
     - 7
     - 44
   * - NOR2x1
     - 8
     - 10
     - 17
     - 2
     - 7
     - 44
   * - NAND3x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - NOR3x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - AOI21x1
     - 8
     - 10
     - 17
     - 2
     - 7
     - 44
   * - OAI21x1
     - 7
     - 4
     - 11
     - 1
     - 4
     - 27
   * - AOI22x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - OAI22x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - AOI211x1
     - 7
     - 4
     - 11
     - 1
     - 3
     - 26
   * - OAI211xp5
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - XOR2x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - XNOR2x1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28
   * - SDFHx1, ``clk``
     - 14
     - 8
     - 22
     - 2
     - 9
     - 55
   * - SDFHx1, ``lite_clk``
     - 0
     - 0
     - 0
     - 1
     - 5
     - 6
   * - TIELOx1
     - 22
     - 18
     - 39
     - 4
     - 17
     - 100
   * - TIEHIx1
     - 7
     - 4
     - 11
     - 1
     - 5
     - 28

Release 1.4.1 used one SDFHx1 on ``clk``, two AOI211x1, one OAI21x1 and one
INVx1 in the north, 817 spares are left. Every unused spare has its inputs
tied low by a TIELO of its island and its outputs open, and each spare flop's
CLK is on a leaf of its clock's tree, SE on ``scan_en`` and QN on the next
flop's scan input.

Ordering a metal fix
--------------------

A fix on release 1.4 or a later metal release is made in this order:

1. Patch the RTL, the specification, the model and the testbench in a new
   folder under ``eco/``, and show the patched testbench failing on the
   release's RTL.
2. Synthesize the patched RTL, which the fix's sign-off compares the final
   netlist with.
3. Find the nets of the change in the release's routed netlist by function,
   as ``scripts/drops_cone.py`` does, not by name.
4. Wire the nearest free spares of each type, free their ties and route only
   the changed nets, as ``flow/drops_eco.tcl`` does. Setup and hold fixes use
   spare buffers (BUFx2, BUFx4, HB1xp67). No cell is added, removed, moved or
   resized.
5. Sign off with ``[frozen]`` started at the release's routed DEF, keeping
   ports, pins, pin order, outline, clock tree, placement and the base
   layers (the cells and V0; every metal layer from M1 may change, because
   the cell pins are on M1), and run the spare check with the fix's report.

A fix that needs a flop on ``lite_clk`` can use only the north's six.

Release 1.5
===========

Release 1.5 is the low-power revision of the compact block. It keeps release
1.3's footprint, pins, pin order, layers, bumps, clocks and port budgets,
and release 1.4.1's function, so what integration reads of release 1.4.1
holds for it, except the views, the power and the figures below. Its views
are built into ``build/lp/late/views/`` and committed in
``views/release_1_5/``; its pin file is release 1.3's, which its sign-off run
holds equal to the built one. The figures come from run lp-2, whose layout
the release repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.4.1
     - Release 1.5
   * - Power at TT, sustained workload
     - 66.7 mW
     - 43.7 mW
   * - ``clk`` insertion, mean at SS and FF
     - 264.5 ps, 165.5 ps
     - 256.9 ps, 155.9 ps
   * - ``lite_clk`` insertion, mean at SS and FF
     - 266.7 ps, 153.2 ps
     - 266.3 ps, 151.9 ps
   * - Port-register skew (sign-off)
     - 26.3 ps of 46.9
     - 37.0 ps of 46.9
   * - Static IR drop, worst rail
     - 1.05%
     - 1.01%

STATUS bit 4 (``drops``) is now in the base layers, from the RTL; no spare
cell serves it, and it reads as release 1.4.1's.

The nine SRAM clocks each pass a clock gate (ICGx1) beside the macro's clock
buffer. In function a macro is clocked only in the cycles in which it is
read or written, and its read data then holds what its last access left. In
scan shift every gate is open, as all of the design's 127 gates are, and
the macros are clocked at the shift clock with ``ce_in`` held low, so they
take no access and keep their contents. A capture cycle clocks a macro only
if the scan state enables it. Test patterns must be made on release 1.5's
own netlist, whose chains hold the same 9,811 flops as release 1.4's.

The spares are release 1.4's, at the places of ``flow/spare_plan.txt``, and
all 822 are unused: the inventory of release 1.4 holds, with the five that
release 1.4.1 used still free. A metal fix is ordered as for release 1.4.

Release 1.6
===========

Release 1.6 is release 1.5 with ``CTRL.enable`` cleared at E0 of
``lite_rst_n``, a ``lite_clk`` cycle ahead of the pitches and shifts, so that
IDLE takes no beat after the first core clock edge after E0 and no tile can
run with the reset configuration. It keeps release 1.5's footprint, pins,
pin order, layers, bumps, clocks, port budgets and spares, so what
integration reads of release 1.5 holds for it, except the views and the
figures below. Its views are built into ``build/r16/late/views/`` and
committed in ``views/release_1_6/``; its pin file is release 1.3's. Test
patterns must be made on release 1.6's own netlist.

Every release's views were written anew by run signoff-21, which laid each
release out again with the SRAMs' setup and hold values derated by 10%;
run signoff-22, on a clean checkout of a later commit, rebuilt the same
views and layouts byte for byte. The pin orders and LEF abstracts did not
change. The figures of each release in those runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Release
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop, worst rail
     - Placed cells
   * - 1.0
     - +37.6 ps
     - +4.3 ps
     - 66.43 mW
     - 1.25%
     - 41,774
   * - 1.1
     - +37.6 ps
     - +4.5 ps
     - 66.43 mW
     - 1.25%
     - 41,828
   * - 1.2
     - +25.8 ps
     - +3.7 ps
     - 72.49 mW
     - 1.39%
     - 42,718
   * - 1.3
     - +42.9 ps
     - +4.7 ps
     - 66.56 mW
     - 1.00%
     - 41,560
   * - 1.4
     - +42.0 ps
     - +4.3 ps
     - 66.55 mW
     - 1.26%
     - 42,389
   * - 1.4.1
     - +42.0 ps
     - +4.3 ps
     - 66.55 mW
     - 1.26%
     - 42,389
   * - 1.5
     - +42.7 ps
     - +2.9 ps
     - 44.38 mW
     - 1.32%
     - 42,955
   * - 1.6
     - +40.8 ps
     - +4.2 ps
     - 44.89 mW
     - 1.13%
     - 43,063

Releases 1.7 and 1.8
====================

Release 1.7 is release 1.1 with ``CTRL.enable`` cleared at E0 of
``lite_rst_n``, the change that release 1.6 makes to release 1.5, and
release 1.8 is its 1.2 GHz speed grade, as release 1.2 is release 1.1's.
Each is a new layout of the patched RTL in the standard footprint. The die
(213.03 x 142.02 um), the macro places, the LEF outline and the bumps are
those of release 1.1, and every pin is at release 1.1's place on the same
layer, so the pin order file of both is release 1.1's
(``views/release_1_1/vfe_top.pins``). Release 1.7 has release 1.1's clocks
and port budgets, and release 1.8 those of release 1.2. The sparse
convolution engine sees release 1.1's voxel hash and slot map, and the
throughput (80 cycles a point), the point latency (106 cycles) and the
crossing latency (two cycles) are those of release 1.1. What changes for the
SoC is the ``lite_rst_n`` row of *Euphrates-VFE interface*, section Where
requests meet, which reads as in release 1.6, and the views. Release 1.7's
views are built into ``build/r17/late/views/`` and committed in
``views/release_1_7/``, and release 1.8's are built into
``build/r18/late/views/`` and committed in ``views/release_1_8/``. An SoC
must time each with its own views. Test patterns must be made on each
release's own netlist, whose scan chains are stitched anew.

Release 1.7 takes the place of release 1.1 in the standard footprint at
1.0667 GHz, and so of release 1.0, whose place release 1.1 took with its new
home slot. Release 1.8 takes the place of release 1.2 at 1.2 GHz.

The figures of both from run signoff-23 are:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Release
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop, worst rail
     - Placed cells
   * - 1.7
     - +25.6 ps
     - +6.1 ps
     - 66.71 mW
     - 1.25%
     - 41,601
   * - 1.8
     - +30.1 ps
     - +5.5 ps
     - 72.28 mW
     - 1.36%
     - 42,664

Release 1.8's power includes the limits' assumed 21 mW for the SRAMs, as
release 1.2's does, and its port-register skew at SS is 37.8 ps of the
41.7 ps that its budgets allow (release 1.2: 26.8 ps).

Known limits
============

- The SRAMs have typical-only timing views and no layout in the kit's GDS.
  SRAM path timing, power and IR drop are estimates, and the SRAMs are black
  boxes in DRC and LVS. The sign-off DRC deck checks 66 of the die's 330
  windows in a run.
- The IR drop margins given under Power are all that an SoC grid above the
  block may take, and they rest on the assumed SRAM powers. No DRC marker of
  the grid lies on M8. The via arrays under the wide M7 and M8 straps carry
  markers of rules V6.M7.AUX.2 and V7.M8.AUX.2, which stock blocks break too
  and sign-off does not judge (*M8 spacing of the power grid*, section Run
  grid-3).
- The cloning stage makes 107 copies of the broadcast and lane-control
  registers. Equivalence of the cloned netlist is proved by the sign-off run,
  not by the project's CI proofs, which stop at global placement.
- The layout has 799 hold cells. 105 of them serve scan inputs, at the first
  flop of a chain or behind one of the 455 of 9,733 shift hops that cross
  clock leaves. Another 404 serve port registers, mostly one a bit in the
  crossing's first stage.
- The last beat of a full drain follows its header beat by 1,790 cycles, not
  the 1,700 first planned. Unaligned compact patches can lose voxels to the
  probe cap.
- The model SDC sources ``/opt/signoff/sdc.tcl`` for the mean clock arrival,
  so it can be read only where the sign-off command is installed.
- ``scan_en`` is untimed in both modes, and no capture test or timed
  gate-level simulation was run.
- In releases 1.0 to 1.5, ``enable`` is cleared together with the pitches and
  shifts, a ``lite_clk`` cycle after E0 of ``lite_rst_n``. A header whose
  handshake completes at the second or third core clock edge after E0 then
  opens a tile that runs with the pitches and shifts at 0, so that every
  point lands in voxel (0, 0, 0), and TILES counts the tile. Software that
  writes CTRL = 0 and has the write answered before it asserts
  ``lite_rst_n`` avoids it, because no header is then taken in IDLE.
  Releases 1.6 to 1.8 clear ``enable`` at E0. Release 1.6 takes the place of
  releases 1.3, 1.4, 1.4.1 and 1.5 in the compact footprint, release 1.7 that
  of releases 1.0 and 1.1 in the standard footprint at 1.0667 GHz, and
  release 1.8 that of release 1.2 at 1.2 GHz.
