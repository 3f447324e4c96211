.. ============================================================================
.. p00_first_synthesis.rst   First synthesis of the partition, LANES chosen
.. ============================================================================

==================================================
Run p00: first synthesis of dpr_pipe and LANES
==================================================

1. Purpose
==========

The lane count ``LANES`` (16 to 36) sets the partition's size. The first
synthesis of the complete RTL, at the planned 32 lanes, was counted to place
the partition near the specification's estimate of 70,000 cells as placed.

2. Figures
==========

The counts are listed in the following table. The synthesized counts come
from the synthesis tool at the slow corner with every register kept (commit
4bfd012, ``tools/synth.tcl``); the placed count is that of run p01 (commit
98d2c9d, ``make views THREADS=4``), the first layout of the same RTL.

====================================================  ===========
Figure                                                Cells
====================================================  ===========
Synthesized, whole partition, flat                    57,458
Synthesized, crossbar lanes (32 x 820)                26,240
Synthesized, walker                                   about 26,700
Placed and routed, p01 (with scan, tree, repair)      72,518
Placed and routed, p04 (commit 513060d)               68,019
====================================================  ===========

3. Decision
===========

One lane costs about 820 cells of crossbar and about 150 of lane selection in
the walker, so about 1,200 cells once placed with its share of buffers. The
placed count moved by 4,500 cells between p01 and p04 with the same RTL, as
the clock tree and hold repair changed, which is more than three lanes. At 32
lanes the placed count lies within 3% of the estimate of 70,000, so ``LANES``
stays at the planned 32. That value also makes the fill offset a multiple of
32, so the staging register is 64 bytes and no stream has a separate tail.
