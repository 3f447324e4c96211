.. ============================================================================
.. t50_t56_power.rst   Top runs t50 to t56: ground drop and power
.. ============================================================================

==================================================
Runs t50 to t56: the north-edge drop and the power
==================================================

1. Runs
=======

Build r4 (commit b5f9878) failed the top's sign-off on two items: the drop
on VSS (2.64% against the top's 2.0% share) and release 1.1's power goal
(963.75 mW against 961.7 mW). Each run below is a scratch build of the
top, ``make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4
BUILD_DIR=build/chixoy_dpr_NAME views``, from 7c4ecd5 with the changes
named in its row of ``runs/runs.csv``, on the partition of r4 (the same
DEF and views byte for byte). Sign-off figures come from ``signoff run
signoff/chixoy_dpr.toml --only ...`` on a checkout whose ``build/`` holds
the run's layout and r4's partition. Such a run has no partition sign-off
beside it, so it reads the top's own power only; the subsystem's figure
below adds the four partitions of r4 (4 x 231.881 mW), as the whole
sign-off of r4 did (its ``macro_power_mw`` was 927.52 mW).

2. The drop on VSS
==================

In r4 the route stage put back 574 port buffers beside their pins. Over
the north ports of ``phv3`` they filled the top three rows (405.0 to 408.2
um) between x = 160 and 200 um, where the ground rail is fed only from
below: the worst VSS drop per 10 x 3 um bin of sign-off's voltage map, in
mV::

    y \ x    150    160    170    180    190
    405     10.4   12.8   16.8   18.5   17.2
    402      6.0    5.9    8.2    8.7    8.6
    399      3.2    3.1    3.8    3.9    3.9
    396      2.8    1.8    1.9    1.8    1.7

The rows from 391 to 404 um held 3 to 6 um2 of cells per 70 um2 bin.
``flow/lib/port_buffers.tcl`` now takes an inset, and the top's route
stage puts each buffer 12 um inside the die from its pin's edge
(``route_port_buffer`` in ``flow/chixoy_dpr/setup.tcl``). The legalised
buffers of ``phv3_data`` then stood at 395 to 397 um.

======================  ================  ================
Sign-off (ir)           r4                t50
======================  ================  ================
drop on VSS             2.64% (18.5 mV)   1.41% (9.88 mV)
drop on VDD             1.90%             1.52%
worst VSS instance      port buffer       port buffer
                        at y = 407.7 um   at y = 396.4 um
======================  ================  ================

3. Power by class
=================

Sign-off's power check writes each instance's power at TT
(``power/instances.tsv``). The classes below go by instance name, as the
cell mix does. Release 1.0's figures come from ``signoff run
signoff/chixoy_dpr.toml --only power`` on r2's layouts (row r2p), which
read the top's own power at 32.788 mW, the figure that r2's whole sign-off
recorded less its four partitions (961.792 - 4 x 232.251). In mW:

=================  ======  ======  ======  ======  ======
class                  r2      r4     t50     t55     t56
=================  ======  ======  ======  ======  ======
setup repair        4.069   7.997   6.873   6.563   6.042
port buffers        1.545   4.744   4.472   4.283   4.099
design repair       4.902   0.475   0.460   0.449   0.448
hold                1.851   1.449   1.416   1.415   1.415
clock               5.690   5.842   5.843   5.843   5.842
flops              12.961  13.412  13.412  13.409  13.409
other logic         1.736   2.275   2.243   2.224   2.223
channel repeaters   0.033   0.031   0.031   0.031   0.031
top's own          32.788  36.224  34.750  34.216  33.508
subsystem          961.79  963.75  962.27  961.74  961.03
=================  ======  ======  ======  ======  ======

Against r2, r4's buffers of setup repair and of the ports drew 7.1 mW more,
and the buffers of design repair that r4 no longer inserts 4.4 mW less.
Sign-off's activity comes from a run of the routed netlist. Sign-off's
power script, run by hand on r2's layout with r4's activity file, read
36.41 mW, since r2's repair nets have other names: a layout's figures are
only compared under its own activity.

4. Power recovery in the ECO
============================

``repair_timing -recover_power 100 -setup_margin 12`` on the ECO database
of t50 took every change back (all rows ``x``) and left the power as it
was. Of the top's buffers and inverters outside the clock tree, those of
drive 3 and more with 100 to 200 ps of setup slack at SS drew 5.0 mW (4,107
cells). ``flow/lib/recover_power.tcl`` steps each buffer or inverter of the
repairs and the ports with at least 60 ps of setup slack at SS down one
drive, moves every cell with that slack from SLVT to LVT (the two share
one layout but for the implant layer), and takes a change back where it
leaves an end under the keep figure or a pin over a slew or capacitance
limit. The ECO runs it after its last hold repair, then mends hold again.

====  =======================  ======  ===========  ===========  =========
run   keep; smaller drives     kept    setup SS     hold FF      top's own
      kept up to               cells   (sign-off)   (sign-off)   power mW
====  =======================  ======  ===========  ===========  =========
t50   no recovery              -       +17.7 ps     +5.6 ps      34.750
t53   12 ps; any slew          9,268   -4.5 ps      +5.5 ps      33.199
t54   25 ps; any slew          8,336   flow +9.5    flow +6.2    -
t55   25 ps; 60 ps of slew     3,612   +18.7 ps     +5.8 ps      34.216
t56   25 ps; 100 ps of slew    5,134   +17.3 ps     +5.3 ps      33.508
====  =======================  ======  ===========  ===========  =========

In t53 two inverters on ``u_phv2_inner.main_data[180]`` to
``u_pipe2/phv_data[126]`` stepped down to INVx1 on 11 to 12.5 fF and
slewed 123 and 151 ps; the ECO's routing of their nets moved the path by
12.4 ps (t53) and 15.5 ps (t54) after the recovery had kept it above the
keep figure. The keep figure of 25 ps is the ECO's setup margin and those
12.4 ps, rounded up. At 60 ps of slew 4,821 of 6,706 smaller drives went
back and the subsystem read 961.74 mW, over the goal; at 100 ps 3,299 went
back, and t56 reads 961.03 mW.

Per kind of change, t55 against t50: its 1,880 smaller drives took 0.40 mW
off, its 6,342 moves to LVT 0.055 mW, and the smaller input loads 0.09 mW
off the cells that drive them.

5. The candidate
================

t56 is the layout that build r5 is to reproduce. On t55, whose port
buffers stand where t56's do, sign-off read the drop at 1.35% on VSS and
1.46% on VDD. The top's own checks on t56 (``make -k LEVEL=chixoy_dpr LEVEL_DIR=build/chixoy_dpr_t56 ... checks``):

=========================  ================  ================
check                      r4                t56
=========================  ================  ================
SLVT share                 19.6%             12.54% (7,410)
clock slew at SS           59.0 ps           59.1 ps
flat setup, func SS        +14.59 ps         +14.59 ps
flat hold, func FF         +3.88 ps          +6.45 ps
flat hold, shift FF        +3.69 ps          +3.01 ps (AXI input)
clock tree                 fails             fails (skew 44.2 ps,
                                             insertion 516.1 ps)
cells placed               59,196            59,081 (fails)
budgets and channels       pass              pass
outline                    pass              pass
scan flush                 pass              pass
=========================  ================  ================

The worst flat hold in shift mode at FF runs from the AXI input
``s_axi_wdata[3]`` to ``u_axi_slave.w_data[3]``, across the 28 ps of
uncertainty between the shift clocks. Not run on t56: the sign-off groups
other than slack, electrical and power. Build r5 runs all of them.
