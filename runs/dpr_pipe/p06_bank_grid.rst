.. ============================================================================
.. p06_bank_grid.rst   Run p06: M5 straps of the banks' own
.. ============================================================================

==================================
Run p06: bank grid of dpr_pipe
==================================

1. Cause
========

Run p04 dropped 1.04% on VDD at bank 4 and run p05 0.96% at bank 2, against
the partition's share of 1.0%. The drop analysis feeds each bank's 13 mA in
at the middle of each of its 18 M4 supply straps. From there the current runs
along the 96 nm M4 strap to the nearest M5 straps of the core grid and down
through their two-cut vias, which carried 0.41 to 0.50 mA each in run p04::

    M4,96.0720,142.0800,M4,97.4380,142.0800,5.025e-04
    M4,98.7720,142.0800,M5,98.7720,142.0800,4.371e-04

The core's M5 straps repeat every 2.7 um, so the distance from a bank's middle
to the nearest strap, and with it the drop, depended on where the bank stood.

2. Fix
======

Each ``fakeregfile_64x64`` gets a grid of its own: M5 straps at a 1.35 um
pitch, laid from the bank's edge, with vias to the bank's M4 straps and to the
core's M6 straps. The core's M5 straps stop at the bank's halo. Every bank,
the sideband bank included, now meets six straps of each net at the same
places, one of them within 0.51 um of its middle. The banks stand at the
north and south edges and the west end, so few signals cross them on M5; the
graph memories keep the core's straps.

3. Results
==========

The figures of runs p05 and p06 are compared in the following table. The IR
drop of run p06 is sign-off's (``--only power,ir --out build/so_pipe_ir``);
that of run p05 is the same solver with the same resistances and the
instance power of run p04.

===================================  ==============  ==============
Figure                               p05             p06
===================================  ==============  ==============
IR drop VDD                          0.96%           0.60% (4.2 mV)
IR drop VSS                          not run         0.52%
Power at TT, workload (mW)           not run         232.5
Setup / hold slack, flow (ps)        +20.7 / +12.2   +31.1 / +12.3
Gcell edges over adjusted capacity   326             214
Router violations                    0               0
Register skew / insertion, SS (ps)   15.7 / 250.7    15.6 / 232.2
Worst clock-pin slew, SS (ps)        50.7            48.7
Cells / cell area (um2)              69,108 / 10684  68,539 / 10616
===================================  ==============  ==============

From sign-off::

    PASS  power        3 of 3 items passed, 577 s
    PASS  ir           2 of 2 items passed, 704 s
            note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6

The flow ran into a scratch folder, and its results were copied into
``build/dpr_pipe`` once the drop had been measured on them, so that the views
of run p05 stood until then. The project's checks passed on the copy.

4. Open
=======

The drop is an estimate, since the memories' power is their typical Liberty
figure plus the specification's allowance. The views of this run replace
those of run p05.
