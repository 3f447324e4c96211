.. ============================================================================
.. t30_t33_recovery.rst   Top runs t30 to t49: repair, hold, chains
.. ============================================================================

==================================================
Runs t30 to t49: area recovery at the top
==================================================

1. Runs
=======

Each run is a scratch build of the top, ``make LEVEL=chixoy_dpr
PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_NAME views``, on
the partition views named in its row of ``runs/runs.csv``: those of release
1.0 up to t33, those of run p20 from t34 on. The starting point is a clean
build of 7862c4e, which equals the top of release 1.0 (run r2) in cell
count, cell area and flow figures (``runs/r2_cell_mix.rst``). Sign-off
figures come from ``signoff run signoff/chixoy_dpr.toml --only slack`` (with
electrical where named), on a checkout whose ``build/`` holds the run's
layout.

2. Design repair
================

In r2 the route stage's design repair found one slew violation and put in
13,221 buffers. The rest of them answered the router's cure for nets into
and over hardened blocks, which switching neighbours on the partitions'
M1 to M6 wiring could slow (RSZ-9972), and its cut of 502 long nets. Its
own warning named what the cure aims at::

    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw
    wires with edges over 71.263. 91 pin(s) have such: _60536_/B1 has 281.312.

No limit asks for that: the constraints limit the slew on clock paths only,
the libraries' limits are far above it, and sign-off times no crosstalk. A
session on the clock tree database of r2 ran the route stage's global route
and design repair twice, once as in r2 and once with the cure turned off
(``set_signoff_parts -noise_cures 0``, ``tools/layout_hooks.tcl``). The
second put in 10 buffers; both left the same three slew violations on clock
pins of the global-route estimate (67.7, 62.0 and 62.0 ps against 60 ps),
which the routed tree meets, and no capacitance or fanout violation. In
every run below the router's count of pins that neighbours could slow past
its mark (RSZ-9976) is no longer printed, since the cure is off, and
sign-off's electrical check (slew, capacitance, fanout) passes on each
layout where it ran (t33, t34, t38).

3. Hold on known wires
======================

``make hold_spread`` on the routed database of r2 gave the spread of each
estimate's hold slack over extraction at FF, for the 16,365 ends under 30
ps, in ps::

    estimate     ends     mean      min      p50      p90      p99      max
    placement   16365    -0.45   -19.23    -0.47     1.75    17.91    28.51
    global_route  16365     0.03   -21.72    -0.12     3.65    12.51    42.31

Hold is no longer repaired on placement estimates. On the global routes it
aims past the hold margin by the p90 of the spread, and the ECO repairs the
rest on extracted wires. Neither repair pads ends that meet its margin
(``repair_timing -hold_missed_only``). From t31 on, hold repair in the ECO
keeps the ECO's setup margin, since in the partition's run p16 it had
slowed cells that a setup path shared.

4. Chains by clock leaf
=======================

Of the 8,383 hold buffers of t31, 3,924 sat on scan links, and every one of
those was on a link between flops of two clock leaves: 2,553 of the 7,326
links between leaves carried hold buffers, and none of the 6,359 links
within a leaf. The chains were stitched by location before the clock tree
existed. From t33 on, each run of a chain is put in order again after the
tree, the flops of a leaf together (``scan_order_by_leaf``,
``flow/lib/scan.tcl``). The hold buffers on scan links fell to 601, and the
chains' wire grew from 41,026 to 49,844 um, since the flops of a leaf lie
apart along a chain's strip. Stitching the chains after the timing-driven
placement instead (run t32) took 103,977 um against 49,479 um and was
stopped after placement.

5. Port budgets by corner
=========================

On t33 the flow read hold at FF +5.1 ps and sign-off +1.4 ps, on inputs of
the PHV pin stations. The port budgets count from the register nearest the
mean clock arrival, and a session with both corners loaded took one
register for both, while sign-off takes each corner's own. From t34 on the
functional constraints count setup from the slow corner's register and hold
from the fast corner's (``corner_mean_arrival``), which is at_mean_arrival
wherever one corner is loaded. On t34 the flow then read hold +5.2 ps
against sign-off's +4.5 ps, on a path between stations. The input paths
took about 2,500 more hold buffers than on t33 to meet their hold at FF
from the fast corner's register.

6. Placement and port buffers
=============================

Run t35 tried the router's option to keep every port buffer
(``set_opt_config -keep_port_buffers 1``) against the ECO's putting back 451
of them on t34; the ECO still put back 480, and the run ended with hold at
-2.4 ps and 61,642 cells, so the option was dropped. Runs t36 to t41 placed
without the timing-driven placement's repairs (t36 on the partition views
of p17b, copied in by mistake through a linked folder). From t44 on the
placement keeps its repairs, and the port buffers that the repairs take out
go back in the route stage, ahead of the last repair on global routes, so
that the ECO finds them in place (``route_port_buffer``). On t44 that gave
sign-off setup +7.5 ps against +3.2 ps on t41, for 1,002 more cells.

7. Clock-tree slew
==================

``make checks`` on t41 failed the clock-tree slew limit of the constraints
(60 ps at every corner)::

    over: clkbuf_leaf_10__16245_/A 60.7 ps over 60
    over: clkbuf_leaf_6__16245_/A 60.5 ps over 60

Both pins are leaf buffers on one level-one net behind the clock gate of the
burst station ``u_bo0_inner``, driven by a BUFx24 across the station's
registers. The net routed on M4, which the tree's estimate (M5) does not
cover. Building the tree to a 50 ps slew (t43) met the limit at 58.7 ps but
lost 18 ps of setup, non-default rules on every level (t45) changed
nothing, and bounding the skew at 30 ps (t47) met it at 53.4 ps with 23 ps
more insertion to the partition pins. From t46 on the top's clock nets
route on M5 to M7; the worst pin read 59.0 ps at SS, and setup in sign-off
+17.1 ps.

8. Hold margin
==============

With the margins at 5, 6 and 7.5 ps (t38, t46, t49) sign-off read the top's
worst hold at FF at +4.5, +3.8 and +3.2 ps, always on a PHV input path to a
pin station. The flow's last hold repair meets the margin, and the ECO's
routing and the new choice of the fast corner's reference register after it
leave a few inputs 3 to 4 ps under it (t49: +3.8 ps at ``phv1_data[31]`` in
the flow's final report). A further margin does not reach these paths.

9. Results
==========
The following table gives the final figures of each run. Flow figures are
the final report's, which equals the ECO's on the same layout from t30 on.
Global route gives the gcell edges over the adjusted capacity after the
route stage's repairs (GRT-9010), all with free tracks; r2 also left 5
edges with more wires than free tracks (GRT-9014, "25 + 5"), and of the
later runs only t42 left one ("1 short").

=====  ======  ========  =========  ========  =============  ======
Run    Cells   Area um2  Setup SS   Hold FF   Sign-off       Global
                         (flow)     (flow)    setup / hold   route
=====  ======  ========  =========  ========  =============  ======
r2     76,808  10,150.7  +1.4       +10.8     +20.7 / +5.5   25 + 5
t30    60,618  8,762.0   +11.1      +4.6      not run        43
t31    60,618  8,761.9   +11.1      +4.6      not run        43
t33    56,929  8,475.4   +13.9      +5.1      +10.1 / +1.4   37
t34    60,131  8,816.6   -3.9       +5.2      -11.8 / +4.5   31
t35    61,642  8,973.3   +17.7      -2.4      not run        251
t36    57,455  8,579.3   +1.0       +6.9      not run        208
t37    59,553  8,729.9   +13.0      +5.2      not run        208
t38    59,211  8,721.0   +8.2       +5.8      +0.7 / +4.5    81
t39    59,228  8,748.3   +10.8      +6.2      +0.9 / +3.7    14
t40    59,186  8,754.8   +10.5      +6.1      +1.1 / +3.3    14
t41    60,171  8,848.4   +8.6       +6.2      +3.2 / +4.5    30
t42    59,778  8,785.0   +7.3       +8.3      +1.0 / +4.6    1 short
t43    58,236  8,687.0   -18.0      +4.7      not run        27
t44    61,173  8,887.7   +9.8       +6.2      +7.5 / +4.2    33
t46    58,521  8,665.8   +14.6      +6.1      +17.1 / +3.8   48
t47    60,011  8,774.0   +16.6      +5.3      not run        not read
t49    59,196  8,774.5   +26.7      +3.8      +18.7 / +3.2   42
=====  ======  ========  =========  ========  =============  ======

Sign-off read the top's port setup paths up to 8 ps worse than the flow on
t34 and t38 (``phv3_data[18]`` and ``phv3_valid`` to the PHV pin stations),
a gap in the wire delay of their long nets, and hold at FF 1 to 3 ps worse.
On t39 the worst hold in sign-off was on ``u_axi_slave.rdata_q[18]``, whose
AXI clock a session with both corners loaded read 3 ps early; from t41 on
the ECO's hold repairs add those 3 ps to the AXI crossings. Run t49 is the
top of build r4.

Build r4 took the layout of t49 through the whole sign-off, which failed at
the top on the static drop (VSS 2.64% at a row of port buffers of
``phv3_data`` in the top row near x = 183 um, 383 of them over 14 mV) and
on the power goal (963.75 mW), while every timing, electrical, routing and
deck check passed (``runs/release_1.1.rst``). From t44 on the route stage
puts the port buffers that the repairs took out back beside their pins, and
on the north edge they stand side by side in the top row. In r4 the route
stage put back 574 of them; in release 1.0 the ECO put back 2, since the
repairs of release 1.0 had left the others where the placement put them.
