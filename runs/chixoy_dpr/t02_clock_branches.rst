.. ============================================================================
.. t02_clock_branches.rst   Run t02: root branches of the top's clock tree
.. ============================================================================

==========================================
Run t02: root branches of the core tree
==========================================

1. Cause
========

The spine's core registers sit behind 24 clock gates, and the rest hang on
the root directly. The tree builder balances each net that it is given on
its own, so the root's tree ended at the gates as early as at its own
registers. After the build the root's registers were clocked at about
400 ps and those behind the gates at about 620 ps at SS, and the timing
repair spent hold buffers on that skew. A reversed order of the nets made no
difference: the builder orders them itself.

2. Fix
======

Before the build the root's own registers go behind one buffer
(``clock_core_direct``), so that every branch of the root starts at a gate
or at that buffer. After the build a register at the end of each branch is
timed, and the branches earlier than the latest by more than 10 ps get one
delay buffer at their head each step. The aim is the latest branch as built;
when it was measured again after each step, the branches chased each other
to 874 ps. The partition and AXI balance loops then run as before, with 24
steps, since 12 left the AXI tree 138 ps short.

3. Results
==========

The clock tree stage on the same placement, before and after, is compared in
the following table (SS, estimated wires).

==========================  ================  ===============
Figure                      Before            After
==========================  ================  ===============
Root branches (ps)          about 400 to 620  538.4 to 560.7
Core register mean (ps)     523.1             511.5
AXI register mean (ps)      500.5             516.9
Partition pins (ps)         295.2 to 300.5    292.0 to 297.4
Spine less partitions (ps)  15.4              4.5
Setup WNS / TNS             -126.8 / -17,059  -103.3 / -1,294
Hold WNS                    -122.9            -25.1
==========================  ================  ===============

4. Open
=======

The branches still spread over 22 ps, since a delay buffer moves a branch by
about 25 ps. The remaining setup WNS at this stage is from scan paths into
the partitions, which the functional constraints now leave out (run t03).
