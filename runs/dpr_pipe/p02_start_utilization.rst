.. ============================================================================
.. p02_start_utilization.rst   Run p02: partition core sized to 56%
.. ============================================================================

=======================================
Run p02: start utilization of dpr_pipe
=======================================

1. Cause
========

Run p01 started at 51.7% utilization against the planned 56%. The floorplan
script sized the core from the cells alone and from memories with full halos,
and rounded the die height up to a whole 8.64 um step. The project's check
counts the taps as cells and the halos inside the core only. The halos on the
core's edge (8,369 um2 inside against 9,103 um2 in full), the taps (159 um2)
and the rounding (4% of the height) all lowered the start figure.

2. Fix
======

The core is now built, measured and built again until the outline stays: the
memories' area inside the core and the taps' area are taken from the first
build. The height is taken on whole steps, at the planned aspect where the
bank row allows it, and the width takes up the rest of the area to within one
1.728 um step, which holds the figure to about 0.5 points.

3. Results
==========

The start figures of both runs are compared in the following table.

==============================  ===============  ===============
Figure                          p01              p02
==============================  ===============  ===============
Die (um)                        153.8 x 181.4    160.7 x 164.2
Start utilization (check)       51.70%           55.55%
Utilization after placement     not measured     59.52%
Final utilization               not measured     62.21%
Setup / hold slack, flow (ps)   +11.3 / +10.8    +13.5 / +11.2
Router violations               0                0
==============================  ===============  ===============

From ``make -f checks/checks.mk utilization``::

    floorplan: cells 9430 um2, taps 189 um2, memories with halos 8369 um2, die 160.704 x 164.160 um, utilization 55.6%
    utilization_pct_dpr_pipe_start               55.55
    PASS utilization

4. Open
=======

The bank row needs 150.7 um across, so at 56% the partition is almost square
(aspect 1.02) where the plan had it taller than wide. The top's outline is
derived from the partition abstract and must be checked again against its
aspect limit of 0.9 to 1.1.

The clock tree of this run hung a buffer for each memory on the feed net of
the nearest register leaf after the build. That put extra wire on those feed
nets, and the registers behind them came late: skew 32.6 ps at SS, and 88.8
ps of slew at the memory buffers, whose load was both clock pins of a bank.
The tree was changed in run p03.
