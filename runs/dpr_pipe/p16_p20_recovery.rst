.. ============================================================================
.. p16_p20_recovery.rst   Partition runs p16 to p20: hold, chains, references
.. ============================================================================

==================================================
Runs p16 to p20: area recovery in the partition
==================================================

1. Runs
=======

Each run is a scratch build of the partition, ``make LEVEL=dpr_pipe
THREADS=4 BUILD_DIR=build/dpr_pipe_NAME views``, from the working tree
named in its row of ``runs/runs.csv``. Run p20 is the build of the
scripts of release 1.1 in ``build/dpr_pipe``. The starting point is a clean
build of 7862c4e, which equals the partition of release 1.0 (run r2) in cell
count, cell area and flow figures (``runs/r2_cell_mix.rst``).

2. Hold repair on known wires
=============================

In release 1.0 hold was repaired on placement estimates after the clock
tree (1,440 buffers), on global routes with the router's padding of ends
that meet hold narrowly (546) and in the ECO (909), all at a hold margin of
10 ps. ``make hold_spread`` compared the hold slack of every end on the
routed database of r2 at FF, read on each estimate and after extraction.
Over the 11,928 ends under 30 ps, in ps, estimate less extraction::

    estimate     ends     mean      min      p50      p90      p99      max
    placement   11928     0.03    -9.42    -0.07     1.25     8.27    34.98
    global_route  11928    -0.13    -8.42    -0.14     1.10     3.51    21.82

Hold is now repaired only on the global routes and on extracted wires,
with no padding. On the global routes it aims 1.1 ps (the p90 of that
spread) past the 10 ps margin, and the ECO repairs the rest to 10 ps on
extracted wires. The margin stays at 10 ps because flat timing read hold
inside a partition 4 to 6 ps worse than alone.

Run p16 made that change with the top's router setting and the extraction
order of section 4. It ended at 67,465 cells with setup -1.5 ps on
``u_walker.u_stream_plan.offset_total[9]``: the ECO's hold repair had
slowed a full adder on that path (SLVT to LVT) and loaded two of its nets
with hold buffers, and the ECO's routing took the path from +28.3 to -1.5
ps. In run p17 the ECO's hold repair and last setup pass keep 10 ps of setup
(``eco_setup_margin``), and the path kept its slack.

3. Trials not kept
==================

Run p17b placed without the timing-driven placement's buffering
(``-keep_resize_below_overflow 0``), to see how much of the 6,718 setup
repair buffers of placement only answer the placement estimate. It saved
107 cells and ended at setup -7.5 ps, so the placement's buffering stays.

Run p18 stitched the chains after the timing-driven placement instead of
before it. The chains then took 49,679 um of wire against 35,084 um, since
the placer no longer drew the flops of a link together, and the run was
stopped after placement.

4. Chains by clock leaf and reports that agree
==============================================

Run p19 puts each run of a chain in order again after the tree, the flops of
one clock leaf together (``scan_order_by_leaf`` in ``flow/lib/scan.tcl``).
At the top every hold buffer on a scan link sat between two leaves
(``runs/chixoy_dpr/t30_t33_recovery.rst``). In the partition it cut the
hold buffers on scan inputs from 233 to 52, and the chain wire from 35,084
to 32,792 um.

The flow's reports now read the constraints again after each extraction,
so that the port budgets count from the register that the extracted clock
tree puts nearest the mean (``flow_extract`` in ``flow/lib/util.tcl``).
Run p20 also counts each port's setup budget from the slow corner's
register and its hold budget from the fast corner's, as sign-off does one
corner at a time (``corner_mean_arrival`` in the functional constraints).

5. Results
==========

The following table gives the final figures of each run. Flow figures are
the final report's, which now equals the ECO stage's on the same layout;
sign-off figures come from ``signoff run signoff/dpr_pipe.toml --only
slack,electrical,clocks``, with electrical and slack passing in both runs
where it was run.

=====  ======  ========  =========  ========  =============  ================
Run    Cells   Area um2  Setup SS   Hold FF   Sign-off       Global route
                         (flow)     (flow)    setup / hold   edges over
=====  ======  ========  =========  ========  =============  ================
r2     68,838  10,622.9  -1.5       +12.4     +1.2 / +12.3   89
p16    67,465  10,513.2  -1.5       +10.1     not run        104
p17    67,464  10,512.3  +12.8      +10.1     +13.4 / +8.1   104
p17b   67,357  10,464.0  -7.5       +6.2      not run        252
p19    67,076  10,555.1  +12.7      +10.4     not run        131
p20    67,163  10,486.6  +13.6      +10.1     +21.0 / +8.7   132
=====  ======  ========  =========  ========  =============  ================

Global-route overflow is the count of gcell edges over the adjusted
capacity after the route stage's repairs (GRT-9010), all with free tracks;
no run left an edge with more wires than tracks. The ECO of r2 read +4.9 ps
of setup where its final report read -1.5 ps and sign-off +1.2 ps. Sign-off's
worst hold at FF on p20 is on a write-data path into a graph SRAM, whose
timing view is typical only, so that figure is an estimate.

The partition's worst setup path of release 1.0 (``phv_hv[10]``) counted
from the reference register's late arrival, 227.2 ps, against the capturing
register's early arrival of 184.7 ps. A single-corner session read the two
registers' middle arrivals at 210.7 and 201.2 ps against a mean of 204.7 ps:
6 ps of the gap was the choice of reference register without wires, which
``flow_extract`` removes, 3.5 ps was skew, and the rest is the 5% derate on
clock paths that a port path does not share. The path no longer binds in
p20.
