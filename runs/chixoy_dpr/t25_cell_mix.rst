.. ============================================================================
.. t25_cell_mix.rst   Cells of the top on run t25 by function
.. ============================================================================

==================================================
Run t25: cells of the top by function
==================================================

1. Run
======

The layout of run t25 (scripts of commit 4b4846e, whose flow files are those
of this commit) was counted stage by stage and its hold buffers were traced
to the paths that they serve. The reports were written from the databases of
t25 by the scripts of commit 6b15e54, with the hold table's last column as
added in the commit of this record, by the following commands.

::

    make LEVEL=chixoy_dpr THREADS=4 cell_mix
    make LEVEL=chixoy_dpr THREADS=4 hold_paths
    make LEVEL=chixoy_dpr THREADS=4 hold_trial

``cell_mix`` classifies every instance of the top by its name and master. The
partitions are hardened blocks here and count as one instance each. No
instance of any stage was left unclassified, and each stage's total equals
the count of the stage's own report (``synth/cells.rpt`` less the four
partitions, and ``reports/STAGE.figures``). ``hold_paths`` follows every hold
buffer of the final database to the worst hold path through it, at the fast
and the slow corner on extracted wires, and reads the clock arrivals at both
ends. ``hold_trial`` takes out, in a session that saves nothing, the hold
buffers that those paths do not need at either corner, and repairs hold
again. No stage of the flow, constraint or source was changed, and no
sign-off was run.

2. Composition
==============

The following table gives the cells of the top at each stage and the cell
area of the final layout. Partitions, taps and fill are listed but not
counted among the cells, as in the flow's reports.

===============================================  =====  =====  =====  ======  ======  ======  =========  =======
Class                                            synth  place  cts    route   eco     final   final um2  final %
===============================================  =====  =====  =====  ======  ======  ======  =========  =======
PHV station registers at the pins (u_phvN_pin)   4548   4548   4548   4548    4548    4548    1657.7     5.9
PHV station registers, inner (u_phvN_inner)      4548   4548   4548   4548    4548    4548    1657.7     5.9
Burst station registers at the pins (u_boN_pin)  2152   2152   2152   2152    2152    2152    784.4      2.8
Burst station registers, inner (u_boN_inner)     2152   2152   2152   2152    2152    2152    784.4      2.8
Credit station registers (u_creditN_*)           8      8      8      8       8       8       2.9        0.0
Configuration station registers (u_cfgN)         316    316    316    316     316     316     115.2      0.4
Configuration bridge registers (u_cfg_bridge)    89     89     89     89      89      89      32.5       0.1
AXI4-Lite slave registers (u_axi_slave)          111    111    111    111     111     111     40.5       0.1
Reset synchronizers and tree                     23     23     23     23      23      23      8.2        0.0
Other flops                                      0      0      0      0       0       0       0.0        0.0
Scan lockup latches                              0      48     48     48      48      48      10.5       0.1
Clock gates                                      16     16     16     16      16      16      4.2        0.0
Logic: inverters at flop pins                    13751  13521  13380  12109   12054   12054   530.8      15.5
Logic: other gates                               9624   9854   9722   10987   11042   11042   1163.4     14.2
Logic rebuilt by setup repair                    0      0      369    378     378     378     42.8       0.5
Tie cells                                        0      0      0      0       0       0       0.0        0.0
Port buffers                                     0      3107   3021   2619    2621    2621    209.5      3.4
Channel repeaters of the west ports              0      290    290    290     290     290     29.6       0.4
Design repair buffers (slew, load, length)       0      888    837    12653   12653   12653   1028.2     16.3
Setup repair buffers                             0      7764   9311   7787    7787    7787    682.6      10.0
Hold buffers                                     0      0      7643   15593   16215   16215   1315.2     20.9
Clock tree buffers                               0      4      596    596     596     596     129.4      0.8
Clock delay buffers                              0      0      41     41      41      41      4.2        0.1
Unclassified                                     0      0      0      0       0       0       0.0        0.0
Partitions (hardened blocks)                     4      4      4      4       4       4       105763.6   -
Tap and end cells                                0      6288   6288   6288    6288    6288    183.4      -
Fill and decap cells                             0      0      0      167830  167922  167922  33522.1    -
Cells (partitions, taps and fill apart)          37338  49439  59221  77064   77688   77688   -          100.0
===============================================  =====  =====  =====  ======  ======  ======  =========  =======

The two logic rows are split by connection at each stage. An inverter that
a flop's QN drives, or that drives a flop's D, restores the register's
polarity, because the kit's scan flop has a QN output only. Once a repair
puts a buffer between the two, the inverter moves to the other row, so the
sum of the logic rows (23,375 at synthesis, 23,474 with the rebuilt logic in
the final layout) is the figure to follow.

The synthesized top is 13,963 registers, latches and clock gates and 23,375
gates, 37,338 cells in all against the plan's 33,000. The flow adds 40,350
cells, in the following steps.

=================================  =======  =========================================
Step                               Cells    Added by
=================================  =======  =========================================
Floorplan                          +294     Channel repeaters of the west ports
Placement                          +11,807  Port buffers, buffers of the timing-driven
                                            placement, design repair
Clock tree and its repair          +9,782   Tree, 7,643 hold buffers
Routing, repair on global routes   +17,843  11,816 design repair and 7,950 hold
                                            buffers, fewer setup buffers
ECO                                +624     622 hold buffers, two port buffers
=================================  =======  =========================================

Three classes make up 36,655 of the 40,350 cells that the flow adds: hold
buffers (16,215), design repair buffers (12,653) and setup repair buffers
(7,787).

3. Design repair on global routes
=================================

The route stage's design repair inserted 13,646 buffers on 13,430 nets
(``logs/route.log``)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0037] Found 553 long wires.
    [INFO RSZ-9972] Found 13315 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13646 buffers in 13430 nets.

Only one net broke a slew limit. The other buffers serve a rule of the
router's repair for nets that run into or over the hardened partitions and
can be disturbed by switching neighbours, which no limit of the
specification or of the constraints asks for. Turning the
rule off is a change of the route stage and was not tried here, so the
number that could go, up to about 12,000, is an estimate. Sign-off's setup
and hold results on t25 were reached with these buffers in place.

4. Hold buffers
===============

4.1 Where they sit
------------------

Every hold buffer of the final layout lies on a path between spine
registers, or between a port or a partition and a spine register. The
following table sums the groups of ``reports/hold_paths_final.rst`` by
kind of path. Skews are read at the fast corner, where hold is closest,
as the late arrival at the capturing register less the early arrival at
the launching one (for an input port, at the reference register of the
port budgets). The nominal skew takes the middle of each register's early
and late arrival. Paths from a partition have no skew figure, since their
registers are clocked inside the partition, and the 74 buffers behind
lockup latches are counted with the scan chain links.

=============================================  ============  =====  ==========  ==================  ===========
Kind of path                                   Hold buffers  Ends   FF skew ps  FF nominal skew ps  FF slack ps
=============================================  ============  =====  ==========  ==================  ===========
North inputs to the pin stations' registers    4,382         1,705  39.9        4.3                 33.7
Scan chain links (SI) between spine registers  7,055         4,295  29 to 45    -7 to 9             23 to 61
Station to station, data (D)                   3,157         2,464  33 to 46    -1 to 9             30 to 59
Partition outputs to station registers         1,613         556    -           -                   49 to 72
Other ports (credit inputs, scan enable)       8             3      34 to 46    1 to 11             43 to 59
=============================================  ============  =====  ==========  ==================  ===========

The skew between the launching and the capturing register is almost all
derate. The nominal skew between the registers of one path is at most 11 ps,
while the late arrival less the early one is 29 to 46 ps at FF. The
clock paths of the pin stations (behind ``clock_core_direct``) and of the
inner stations (behind their clock gates) part at the second level of the
core root, about 80 ps from the port at FF, and the 5% derates apply to
the 180 ps or so below. Register-to-register paths get back the shared part
only. The input ports get nothing back, because the port budgets count from
the reference register's early arrival (``u_phv1_inner.skid_data[0]`` at
FF, 240.0 ps) and the pin register captures at its late one (for example
279.4 ps at ``u_phv0_pin.skid_data[59]``).

4.2 What could go
-----------------

The paths that the hold buffers serve now carry about 30 ps of hold slack at
FF and 94 ps at SS on average, against the 10.4 ps of the worst end. The
estimates below take from each path the share of its hold-buffer delay that
its slack at both corners would allow. They assume that a buffer's delay
leaves the path with it.

======================================================  ==========================
Case                                                    Hold buffers that could go
======================================================  ==========================
As the layout stands (spare slack at both corners)      13,915
Nominal skew of each path brought to 0 (balanced tree)  14,810
Late-less-early skew brought to 0 (shared clock paths)  15,943
======================================================  ==========================

The last case is an upper bound for register-to-register paths, whose
slack already counts the shared part of their clock paths.

A better-balanced tree therefore adds about 900 to what the present slack
already frees. The skew that costs hold delay is the derate on the unshared
clock path. It shrinks with a shorter insertion delay (486 ps at SS against
the plan's 350 ps) and with registers of one path sharing more of the tree.
For the scan chains this is a matter of stitching: the chains are cut from
a location order, so that 7,055 hold buffers sit on links between stations
on different branches. A chain that takes its links within one leaf buffer's
registers gets the shared path back through reconvergence, and most of its
SI buffers could go (up to about 7,000). For the north inputs only a shorter
tree helps, since a port path shares no clock path.

The trial checked the first case on the final database, with wires
estimated from the placement before and after (``logs/hold_trial_final.log``)::

    hold_trial: before: 16215 hold buffers; fast hold 10.5 setup 123.7 ps, 0 hold ends under 0; slow hold 32.1 setup -45.5 ps, 0 hold ends under 0
    hold_trial: 9828 hold buffers chosen
    hold_trial: removed: 6784 hold buffers; fast hold -9.6 setup 125.0 ps, 12 hold ends under 0; slow hold 7.7 setup -40.2 ps, 0 hold ends under 0
    hold_trial: repaired: 6795 hold buffers; fast hold 0.8 setup 125.0 ps, 0 hold ends under 0; slow hold 9.0 setup -40.2 ps, 0 hold ends under 0

It kept every buffer on a path within 60 ps of setup at SS and left 2 ps
of margin. Of 9,828 buffers chosen, 9,431 could be taken out. Twelve ends
then missed hold at FF by up to 9.6 ps, and hold repair mended them with 11
buffers, so 9,420 of the 16,215 hold buffers (58%) are not needed by the
final clock arrivals. The setup figure of -45.5 ps at SS is that of the
placement estimate (scan enable pins of ``u_phv1_pin``) before any change;
on extracted wires t25 meets setup by +3.7 ps. The trial was neither routed
nor extracted, and its layout was not kept.

4.3 Cause
---------

The spare hold delay was put in before the final wires existed. At the
clock tree stage hold repair inserted 7,394 buffers for 2,957 ends that
missed by up to 38.4 ps on placement estimates. At the route stage, on
global routes, one end missed by 0.024 ps, and the repair inserted 7,608
buffers::

    0 |       0 |       0 |            0 |    +0.0% |  -0.024 |  -0.024 | u_phv0_pin.main_data\[521\]$_DFFE_PP_/D
    final |    1426 |    7608 |            0 |    +0.5% |   4.981 |   0.000 | u_bo2_pin.data_q\[83\]$_DFF_P_/SI

The router's hold repair pads ends that meet hold narrowly
(RSZ-9495, "endpoints meet hold too narrowly for coupling and variation"),
and the hold margin of 0 ps in ``flow/chixoy_dpr/setup.tcl`` leaves that
padding on. After detailed routing and extraction the same ends read about
30 ps of FF slack, and the ECO gives a buffer back only on paths under the
setup margin (854 on t25). The tool's own remedy is a hold margin just under
0, which stops the padding. That, a give-back of hold buffers on every path
with spare slack in the ECO, and chains stitched within clock leaves are the
changes that the figures above support. None of them was made here.

5. Not run
==========

The partition's composition was not counted. No flow stage was rerun with a
change, so the figures of sections 3 and 4.2 are estimates, the trial's on
placement estimates, and sign-off was not run on any of them.
