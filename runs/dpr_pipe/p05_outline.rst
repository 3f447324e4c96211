.. ============================================================================
.. p05_outline.rst   Run p05: first routed run of the tall outline
.. ============================================================================

=====================================
Run p05: tall outline of dpr_pipe
=====================================

1. Cause
========

The graph memories and the sideband bank moved into a column at the west end
of the central band, so that the bank rows alone set the partition's width and
the top's outline can be near square. The fetch logic of the walker changed in
the same period, so the run started again from synthesis.

2. Run
======

``make views LEVEL=dpr_pipe THREADS=8`` at commit 8d55136 reached the views in
about five minutes. The floorplan script sized the die at 133.056 x 198.720 um::

    floorplan: cells 9430 um2, taps 198 um2, memories with halos 8463 um2, die 133.056 x 198.720 um, utilization 55.8%

The bank rows stand along the north and south edges, with the crossbar,
alignment and staging logic in the 130 um band between them. Global routing
left 326 gcell edges one or two tracks over the adjusted capacity, all with
free tracks, and the router ended with no violation. Most of those edges lie
between x = 80 and 120 um and y = 60 and 100 um, where the staging and burst
output registers meet the burst pins. The worst setup paths at the end of the
flow run inside the walker (``u_walk.stage_length`` to
``u_stream_plan.sum_total``, +20.7 ps), not on the bank reads.

3. Results
==========

The figures of runs p04 and p05 are compared in the following table. Clock
figures come from the project's checks on the final layout.

===================================  ==============  ==============
Figure                               p04             p05
===================================  ==============  ==============
Die (um)                             160.7 x 164.2   133.1 x 198.7
Start utilization (check)            55.6%           55.76%
Setup / hold slack, flow (ps)        +22.2 / +12.7   +20.7 / +12.2
Gcell edges over adjusted capacity   106             326
Router violations                    0               0
Register skew / insertion, SS (ps)   15.9 / 241.8    15.7 / 250.7
Worst clock-pin slew, SS (ps)        47.4            50.7
Cells / cell area (um2)              68,019 / 10536  69,108 / 10684
===================================  ==============  ==============

The utilization, floorplan target, SLVT share (7.0%), clock tree, clock slew
and scan flush checks passed. The views and final files of this run were the
first of the new outline.

4. Open
=======

Static IR drop was not run through sign-off on this layout. The sign-off's
solver, run with the same resistances and the instance power of run p04,
gave 0.96% on VDD at bank 2, within the 1% share by 0.04 points. Run p06
changes the grid over the banks.
