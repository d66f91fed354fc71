First complete sign-off run
===========================

The block was rebuilt from commit a7f35cd (signals on M2 to M7) and the whole
sign-off run was made on the routed database and its GDS, in both modes and at
the SS, TT and FF corners. It took 16.5 minutes at eight cores and ended
SIGNOFF FAIL with 26 checks passed and two failed, rtl and ir.

============================  ======================  ===================
Figure                        Result                  Bound
============================  ======================  ===================
setup slack, func, SS         +29.9 ps                0
hold slack, func, FF          +3.3 ps                 0
setup slack, shift, SS        +5,604 ps               0
clock skew at port registers  10.1 ps (clk, SS)       46.9 ps
clock slew at TT              31.9 ps                 60 ps
synthesized cells             37,453                  96,000
placed cells                  47,228                  none
utilization after routing     58.4%                   none
router markers                0                       0
DRC markers (66 windows)      0                       0
cycles per point              80                      2,560 / lanes
latency min / max             106 / 106               110, no spread
crossing latency              2                       exactly 2
lines / branches covered      99.8% / 98.9%           90% / 90%
mutants caught                28 of 30, 19 of 20      85% / 70%
power, TT, workload           66.2 mW                 none
static IR drop                VDD 10.0%, VSS 13.4%    2%
============================  ======================  ===================

The power and IR figures rest on the SRAMs' typical-only Liberty and the
assumed macro powers, so they are estimates.

IR drop
-------

::

    fail drop/VDD: 10.025 % (at most 2), 70.2 mV at _41333_ (208.737, 21.33)
    fail drop/VSS: 13.447 % (at most 2), 94.1 mV at u_crossing.stage1_q[86] (2.403, 7.56)

Each bump feeds only the three M9 straps under its pad. The grid has no M8
across the core (it was left out because the grid generator dropped rail via
stacks near M8 straps), so every other M9 strap reaches a bump only sideways
through the 18 nm M1 and M2 rails. The worst points lie at the die corners,
farthest from a bump column. The fix is a horizontal M8 layer across the core;
see *Power grid with an M8 layer*.

RTL comparison
--------------

::

    fail random: 176 differences from the RTL in 64 random runs of 20000
    cycles: u_core.u_mlp.u_lanes.u_lane[16].act_q[3] in cycle 0, ...

The proof part of the check passed (462 of 462 outputs and 9,030 of 9,750
register next states proved equal, the rest being multiplier product bits that
rest on the random runs). Every reported difference is in a lane register
loaded from a clone that the placement made of ``bcast_act_q`` or
``lane_ctrl_q``. In the final netlist lane 16 reads
``bcast_act_q[3]$_DFF_P__clone2_q``, and the random runs start each clone from a
random value of its own, not from its original's, so the first cycle differs.
The clone and its original are loaded together from then on, and the outputs
are proved equal. The equiv check of the same run (final netlist against the
synthesized one, clones included) passed.

The two cloned registers are now listed under ``[[retimed]]`` in the sign-off
configuration, with that reason, so that the comparison takes the back end's
copies as moved registers. A run of the rtl check alone on the same layout
then passed (7 of 7 items, 721 of 30,931 compare points on the random runs).

Not judged in this run: antenna (the kit has no rules), faults (none listed).
The DRC deck ran on a fifth of the die.
