.. ============================================================================
.. t13_partition_feed.rst   Run t13: top grid sized for the partitions' current
.. ============================================================================

===================================================
Run t13: top grid sized for the partitions' current
===================================================

Scratch run in build/chixoy_dpr_t4, from synthesis, on commit e775b1a with
the new grid and bump scripts; the final files in build/chixoy_dpr were
left as they were.

1. Cause
========

Sign-off counts each partition at 232.5 mW, some 332 mA a rail at 0.7 V,
and feeds it into the top at one point a pin: the middle of each of the
37 M6 supply pins a rail, some 9 mA a pin. An M6 pin of 0.288 um has
1.3 ohm/um, and in run t12 the nearest M7 strap was 4.4 to 6.4 um from
that point, which alone took some 60 mV of the 118 mV.

2. Grid
=======

==========  ==============================  ==============================
Layer       t12                             t13
==========  ==============================  ==============================
M7          0.544 um, 10.8 um a rail        pairs of 0.544 um with a 0.1 um
                                            gap, 10.839 um apart, one pair
                                            over the middle of each column
M8          1.6 um, 21.6 um a rail          0.48 um, 1.08 um a rail
M9          1.6 um, 21.6 um a rail          0.48 um, 1.08 um a rail
Bumps       50 um square per rail, four     23.846 x 24.515 um lattice,
            points on one strap             rails alternate; four points on
                                            each strap under the pad
==========  ==============================  ==============================

Straps narrower than 0.5 um need only 0.04 um of spacing on M8 and M9, so
the meshes cover 89% of each layer. The drop estimated by hand before the
run, for one pin's 9 mA: 3.8 mV along 0.32 um of M6 to the pair's via,
2.6 mV through the via's 28 cuts, about 1 mV on M7 to the mesh; and for
the column's 1.67 mA/um, 8 to 10 mV of spread through the mesh (0.9 ohm
a square) to bumps 12 um either side, from a resistor-grid model of the
die. In all 15 to 17 mV, some 2.2% of 0.7 V.

3. Results
==========

* IR drop, sign-off ``--only power,ir``: VDD 2.03% (14.2 mV) at hold27748
  (218.0, 403.7), east of the monitor keep-out, and 2.01% once sign-off had
  moved its feed points onto the grid's nodes; u_pipe2 and u_pipe0 2.0%,
  the east partitions 1.6%. The run was stopped before VSS: sign-off
  matches each of the 7,040 feed points a rail against every wire of the
  net, which took it over ten minutes a pass.
* Setup and hold, sign-off ``--only parasitics,slack``: pass, setup 0.0 ps
  at func/SS, hold +10.1 ps at FF (t08: -9.2 ps, 260 endpoints).
* Flow after the ECO: setup 0.0 ps, hold +10.8 ps; 79,105 cells,
  10,359.0 um2.
* Router: 87 violations on M7 after routing, all at top pins on the north
  and south edges: the pin script still kept the pins clear of the old M7
  straps, not of the new pairs.
