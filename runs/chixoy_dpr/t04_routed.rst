.. ============================================================================
.. t04_routed.rst   Runs t04 and t05: the top routed on the real views
.. ============================================================================

================================================
Runs t04 and t05: chixoy_dpr routed on p04 views
================================================

1. Cause
========

The partition's views of 23:37 put every signal pin on alternate M4 tracks.
The floorplan put all 1,199 M4 pins of each of the four copies on the top's
tracks (0 off track, the MX and R180 copies 0.024 um above the die edge), and
the top routed without a violation. Its insertion delay, measured from the
copy's netlist and SPEF, is 215.4 ps at SS.

Run t04 closed at -39.7 ps of setup after the ECO stage. The clock paths to
the north partitions showed four BUFx2 and BUFx3 cells between the branch
buffer and the north half's buffer, and two more on the clock's entry net,
all put there by the design repair during routing::

    clock_partitions/Y      103.1
    load_slew30749/Y        117.0   BUFx2
    load_slew30750/Y        157.9   BUFx3
    load_slew30671/Y        174.1   BUFx3
    load_slew25109/Y        192.3   BUFx2
    clock_partitions_north/Y 206.2

With extracted wires the north partitions' pins were clocked at 384 ps and
the south ones at 318 ps, against a spine mean of 495 ps less the
partition's 215 ps.

2. Fix
======

The nets of the fixed clock structure (entry nets, partition branches,
delay buffers) are marked clock nets as they are made, so they are also
estimated as clock wires while the branches are balanced, and every clock
net is kept as built after the tree stage (run t05).

3. Results
==========

The two runs are compared in the following table (flow figures, slow and
fast corners, extracted wires after the ECO stage).

=============================  ==============  ========================
Figure                         t04             t05
=============================  ==============  ========================
Setup WNS / TNS (ps)           -39.7 / -205    0.0 / 0.0
Hold WNS (ps)                  +12.2           +13.2
Router violations              0               0
Global route overflow (edges)  18              12, all with free tracks
Cells / area (um2)             74,750 / 9,799  76,495 / 9,926
=============================  ==============  ========================

Sign-off timing of t04 (``--only timing``, ``build/so_top_timing``, stopped
once t05 was routed) failed slack with
``setup/func/SS: -0.037323 ns, u_pipe1/phv_ready to
u_phv1_inner.u_main_gate.u_icg/ENA`` and the port-buffer rule on
``bo0_credit``. Run t05 is recorded in ``t05_signoff.rst``.

4. Open
=======

The top's GDS is not written: the flow's GDS merge reads no partition LEF or
GDS and stops on ``cells without layout: dpr_pipe``. The hold repair at the
tree stage stops at its buffer limit (9,376 buffers, 4,315 endpoints), since
the input ports' hold is timed from the early arrival at the reference
register against the late one at the pin registers, some 60 ps apart at SS.
