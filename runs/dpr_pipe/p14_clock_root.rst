.. ============================================================================
.. p14_clock_root.rst   Partition clock root placed 20 um in from the pin
.. ============================================================================

=====================================================
Run p14: the partition's clock root and its slew
=====================================================

1. Cause
========

Release build r1 (commit 2a23582, ``make signoff THREADS=4``) failed the
project's clock-slew check on the partition: one clock-tree pin at 60.6 ps at
SS (``clkbuf_2_2_0_clk/A``, func and shift) against the constraints' 60 ps
(``set_max_transition -clock_path``). The requirements ask for the tree to
meet that limit at the slow corner.

The tree builder puts its root buffer at the middle of the sinks, and
``flow/dpr_pipe/clock.tcl`` then moved it beside the clock pin, so that the
spine's station buffer does not drive a long wire. The root's net to the four
second-level buffers was thereby about 80 um longer than the tree was built
for. A timing session on r1's routed partition (SS, routed parasitics) read
the four second-level inputs at 59.2, 55.2, 60.6 and 51.9 ps and the root's
input at 20.4 ps, with the root (BUFx24) at x = 130.0 um and the
second-level buffers between x = 48.0 and 115.0 um.

2. Trial on the placement estimate
==================================

The root was moved in from the pin on r1's tree stage database and timed on
the placement estimate at SS (``set_wire_rc -clock -layer M5``), with the
constraints' BUFx4 driver at the clock port. Slew in ps:

=========  ===========  ==========================  =====================
Offset     Root input   Second-level inputs         Latest second-level
                                                    output arrival
=========  ===========  ==========================  =====================
0 um       20.5         68.7, 62.7, 68.8, 58.6      107.7
10 um      27.0         57.8, 52.1, 57.9, 48.4      107.7
20 um      32.9         49.2, 45.2, 49.3, 42.4      108.9
30 um      39.7         43.6, 42.8, 43.7, 41.8      111.2
40 um      46.8         40.5, 41.6, 42.4, 42.3      115.8
=========  ===========  ==========================  =====================

20 um was taken: the second level then has about 10 ps of margin on the
estimate, which read 8 ps above the routed figure at 0 um, and the root's
input keeps more than 25 ps of margin for a weaker driver than the spine's
BUFx12f at the pin.

3. Run p14
==========

Command: ``make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p14 views``
on a copy of r1's partition build, with the change in
``flow/dpr_pipe/clock.tcl`` (stages from the tree on were rebuilt; synthesis,
floorplan and placement inputs unchanged). Checks by
``make -k LEVEL=dpr_pipe LEVEL_DIR=build/dpr_pipe_p14 clock_slew
clock_tree.SS.func clock_tree.FF.func slvt_share utilization_final``, and
``signoff run signoff/dpr_pipe.toml --only timing`` on the same layout.

======================================  ===============  ===============
Figure                                  r1               p14
======================================  ===============  ===============
Clock-tree slew, SS (func, shift)       60.6 ps          50.6 ps
Clock-tree slew, TT                     55.5 ps          43.0 ps
Clock-tree slew, FF                     53.6 ps          41.8 ps
Insertion delay at SS, max              227.0 ps         230.9 ps
Skew at SS                              18.0 ps          16.4 ps
Flow ECO setup / hold (SS / FF)         +6.5 / +11.3 ps  +4.9 / +12.4 ps
Sign-off setup, func SS / TT / FF       +2.0 / +65.0 /   +1.2 / +63.3 /
                                        +99.9 ps         +73.2 ps
Sign-off hold, func SS / TT / FF        +29.3 / +18.5 /  +30.4 / +18.2 /
                                        +12.5 ps         +12.3 ps
Cells                                   68,348           68,838
Utilization (final)                     not read here    62.67%
======================================  ===============  ===============

The slew check passes at every corner and mode. The partition's worst setup
path at SS stays the input ``phv_hv[10]`` to ``u_phv_input.in_hv[10]``: its
port buffer stands 97 um from the pin next to the register, so the spine's
driver (BUFx4 in the constraints) carries the 16.4 fF wire and the buffer
sees 74.6 ps of slew. The later partition registers (mean arrival up 2 to
4 ps) take 0.8 ps of that path's margin. A buffer placed at the pin would
take the wire off the outside driver; that change was not made or run.
