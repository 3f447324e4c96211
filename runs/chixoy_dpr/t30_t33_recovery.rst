.. ============================================================================
.. t30_t33_recovery.rst   Top runs t30 to t40: repair, hold, chains
.. ============================================================================

==================================================
Runs t30 to t40: area recovery at the top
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

6. Placement
============

From t38 on, the top's timing-driven placement keeps none of its repairs
(``place_keep_resize``), which had put in 7,716 setup buffers against ideal
clocks in r2; the partition keeps them (run p17b). Run t36 tried that on
the partition views of p17b, copied in by mistake through a linked folder,
and t38 repeated it on those of p20. Run t35 tried the router's option to
keep every port buffer (``set_opt_config -keep_port_buffers 1``) against the
ECO's putting back 451 of them on t34; the ECO still put back 480, and the
run ended with hold at -2.4 ps and 61,642 cells, so the option was dropped.

7. Results
==========

The following table gives the final figures of each run. Flow figures are
the final report's, which equals the ECO's on the same layout from t30 on.
Global route gives the gcell edges over the adjusted capacity after the
route stage's repairs (GRT-9010), all with free tracks; r2 also left 5
edges with more wires than free tracks (GRT-9014), and no later run did.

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
t39    59,228  8,748.3   +10.8      +6.2      see below      see below
=====  ======  ========  =========  ========  =============  ======

Sign-off read the top's port setup paths about 8 ps worse than the flow on
t34 and t38 (``phv3_data[18]`` and ``phv3_valid`` to the PHV pin stations),
and hold at FF about 1 ps worse.
