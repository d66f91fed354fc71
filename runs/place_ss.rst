First placement at the slow corner
==================================

The first full synthesis of the RTL, with every module present, gave 37,462
cells, of which 9 are SRAMs and 9,643 are flops. That is 78% of the planned
48,000 cells. Standard cells take 5,764 um2 and the SRAMs 9,831 um2 (LEF
outlines), so at 53% utilization the core is 209.790 x 139.860 um (518 rows of
3,885 sites) and the die 213.030 x 142.020 um. The macros and pins stand as
the plan's corrected floorplan places them.

The flow then swapped 9,643 flops for scan flops, placed with timing, cloned
the broadcast and lane-control registers, stitched the chains and repaired.
The figures below are at SS with ideal clocks, 5% OCV (10% on the SRAMs) and
30 ps setup uncertainty. The SRAM views are typical only, so every figure on
an SRAM path is an estimate.

=====================================  ============================
Figure                                 Placed
=====================================  ============================
setup WNS / TNS                        +31.5 ps / 0 ps
hold WNS (before the tree and repair)  -7.9 ps
cells after repair                     43,485 (taps included)
SLVT share                             4.8% (limit 32%)
utilization after repair               57%
register clones                        107
most loads on a broadcast driver       16 (limit 16)
chains on clk                          16, of 598 and 599 flops
chain on lite_clk                      1, of 173 flops
=====================================  ============================

The worst endpoints are spread over the datapaths that the plan budgets at one
cycle each::

    31.5 ps  u_lane[7].weight_q[1]  -> u_lane[7].product_q[14]      18 cells  8x8 multiply
    34.4 ps  g_unit[2].scale_q[2]   -> g_unit[2].low_q[28]          20 cells  requantizer multiply
    52.2 ps  lane_ctrl_q[0] clone   -> u_lane[10].acc_q[31]         22 cells  accumulate
    53.5 ps  u_input.pitch_x[3]     -> u_quant.low_x_q[17]          22 cells  quantizer multiply

The register ``lane_ctrl_q.first`` selects the accumulator base in every lane,
which is 1,024 mux inputs across the lane array, so it takes 89 of the 107
clones. A lane-local copy would not help, since it is a lane-control register
as well and would drive 32 inputs.

Not checked in this run: hold and port budgets behind a clock tree, the fast
corner and routing. Equivalence of the cloned and stitched netlist was left
inconclusive by the checker after 600 s (no partner found for the clones), so
CI proves the netlist of global placement, before the clones.
