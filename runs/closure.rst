Hold cells after the first sign-off
===================================

The layout of run signoff-3 signed off with 5,618 hold cells among its 46,920
placed cells, by the clock report's count (``make clock-report``). 3,754 of
them served scan inputs, 1,014 the input registers of the data ports, 178 the
SRAM inputs of F0 to F2 and 620 other registers, most of them the shadow banks
of ``u_requant``. Hold at FF was +2.8 ps. The runs below found the cause of each
group and removed it where the layout allowed. They all start from the frozen
RTL, the synthesis and the floorplan of signoff-3.

Causes
------

- Scan inputs. The chains were stitched by location before the tree, so 6,206
  of the 9,733 hops ran between flops on different clock leaves, and every
  scan end with a hold cell was such a hop. A hop has no logic, so a capture
  clock more than about 20 ps later than the launch clock needs a delay cell.
- Port registers. The input delays count from the mean clock arrival, whose
  reference register shares no clock path with the port register, so the 5%
  derates act on the whole insertion of both. In hold-1 a crossing bit
  needed about 43 ps of hold at FF, three delay cells.
- Padding. Hold repair on global routes, with a margin of 4 ps, inserted
  1,754 delay cells in signoff-3 to raise ends that already met hold. On the
  routed database of hold-4 the same repair inserted 573 cells at a margin of
  0, 1,026 at 2 and 1,516 at 4, where a margin just under zero inserted none
  and mended the one end that missed by resizing.
- SRAM inputs. F0 to F2 ended with a lead of 34 to 37 ps at FF after routing,
  under the 36 ps that hold needs, and their inputs took the 178 cells.

Fixes
-----

- The chains are stitched again once the tree is built, in the order of its
  leaves (commit f11e8b2, ``flow/cts.tcl`` and ``flow/scan.tcl``). The leaves
  are cut into four rows of four chains on ``clk``, balanced to one flop, and
  within a chain the leaves and the flops of each leaf go from the latest
  arrival to the earliest, so no hop is clocked later at its capture end.
- The input registers of the data ports are built 30 ps ahead of the rest of
  their tree at SS (f11e8b2), within the 46.9 ps by which port registers may
  stray from the mean arrival. The sign-off clocks check measured 29.7 ps at
  SS on hold-3.
- Hold repair on global routes runs with a margin of -0.5 ps, which repairs
  misses and pads nothing (f11e8b2). The tree stage keeps its margin of 4 ps.
- A scripted ECO stage on the routed database puts a delay cell in front of
  each end that meets hold by less than 6 ps at either corner by the flow's
  own extraction, where setup leaves 40 ps (commit 3000864). It covers the few
  ps by which the sign-off extraction differs from the flow's. In hold-6 and
  signoff-5 it added 11 cells.
- Every input port that reaches logic or flops gets a buffer at its pin, and
  an output that shares its flop's net with logic gets a buffer that drives the
  port alone (3000864). With the lead, 27 data inputs and one scan output had
  neither buffer nor delay cell, and the sign-off electrical check failed them
  in hold-4 and hold-5.
- The SRAM leads were not changed. With the new tree every lead is 38.9 ps or
  more at FF, and no SRAM input has a hold cell.

Runs
----

hold-1 and hold-2 were trials of the working tree on commit afdc89f, the first
with the new chain order alone and the second with the port lead as well.
hold-5 was a trial on commit 8d7ef8d with the input port buffers and the ECO
stage.
Their counts are of the delay cells in the final netlist. The later runs were
timed by the sign-off slack and electrical checks (``make signoff-quick``),
signoff-4 by a whole sign-off run.

==========  =======  ===========  ===========  ==========  =======  =======  ======================================
Run         Commit   Delay cells  On scan ins  Setup SS    Hold SS  Hold FF  Result
==========  =======  ===========  ===========  ==========  =======  =======  ======================================
signoff-3   77aa2ee  5,594        3,745        +28.1       +17.4    +2.8     sign-off passed
hold-1      trial    2,203        183          +25.1 flow  +23.4    +10.2    flow's own final timing
hold-2      trial    2,020        229          +37.3 flow  +19.0    +4.6     flow's own final timing
hold-3      f11e8b2  828          73           +43.0       +20.5    +6.2     slack and electrical passed
hold-4      8d7ef8d  772          96           +32.1       -1.4     -3.6     grid of grid-3 added; hold failed
hold-5      trial    759          n/a          +33.9       +18.5    +4.2     ECO added; electrical failed
hold-6      3000864  751          103          +32.6       +18.7    +5.0     slack and electrical passed
signoff-4   9ba7638  751          103          +32.6       +18.7    +5.0     parasitics failed, netlist unread
==========  =======  ===========  ===========  ==========  =======  =======  ======================================

hold-4 missed hold at two port ends::

    hold/func/SS fail -0.001412 ns (at least 0), pt_tdata[1] to u_core.u_input.data_q[1]$_DFF_P_/D
    hold/func/FF fail -0.003561 ns (at least 0), scan_in[3] to u_core.u_mlp.u_pool.unit2_q[41]$_DFF_P_/SI
    port_buffers fail 27 ports meet logic with no buffer or pad between: pt_tdata[0], ...

signoff-4 was the whole ``make signoff`` on the working build of 9ba7638. The
23 output-port buffers had been given new nets named after the buffers, and
the sign-off netlist reader stopped on them::

    FAIL  parasitics   0 of 3 items passed, 283 s
    ... yosys exited with 1: final.v:219653: ERROR: Failed to detect width for identifier \csr_arready_port!

Commit 7a4650d keeps each such port on a net of its own name and gives the net
behind the buffer a ``_core`` suffix. The layout is otherwise the same. The
checks that had stopped (gatesim, equiv, rtl, structure, crossings, power, ir,
parasitics) and rebuilt then passed on it.

Before and after
----------------

Both columns are whole sign-off runs of a clean checkout, with the clock
report of the same layout. Power is at TT on the sustained workload, and
rests on the assumed SRAM powers.

================================  ==============  ==============
Figure                            signoff-3       signoff-5
================================  ==============  ==============
hold cells on scan inputs         3,754           105
hold cells elsewhere              1,864           694
placed cells                      46,920          42,223
standard-cell area (um2)          7,231           6,944
utilization, routed               58.4%           57.4%
power, TT (mW)                    66.3            66.4
setup slack, SS (ps)              +28.1 func      +32.6 func
                                  +5,586 shift    +5,574 shift
hold slack, SS (ps)               +17.4 both      +18.7 both
hold slack, FF (ps)               +2.8 both       +5.0 both
================================  ==============  ==============

Hold in the shift mode is the same as in the functional mode in both runs,
because the worst hold end of each is a path that both modes time. The
remaining cells are set out by group in *Euphrates-VFE specification*, section Hold
cells: about half serve port registers, mostly one cell a bit at the
crossing's first stage, which the 30 ps lead did not fully cover. A larger
lead would leave the 46.9 ps of the clocks check with little room on the
register that strays most. The ``u_input`` registers that copy the header from
``data_q`` gained cells, because the lead moved ``data_q`` earlier.

Not checked
-----------

hold-1, hold-2 and hold-5 were not committed, and only their flow timing or
the quick checks were run. The power of the trial runs was not measured.
