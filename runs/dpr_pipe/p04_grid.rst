.. ============================================================================
.. p04_grid.rst   Run p04: M5 strap pitch for the banks' IR drop
.. ============================================================================

==================================
Run p04: power grid of dpr_pipe
==================================

1. Cause
========

The layout sign-off of run p03 failed static IR drop on both rails, at 2.2%
against the partition's share of 1.0%, at the row banks (see
``p03_signoff.rst``). With M5 straps at a 5.4 um pitch each 8.4 um wide bank
met one strap of each net, which carried all of its 13 mA.

2. Fix
======

The M5 straps of the core grid are set at a 2.7 um pitch, so that two or
three of each net cross every bank. The M6 straps, which are the supply pins
that the top reaches, stay as they were. Synthesis ran again on RTL that had
changed since p03 (walker node groups, spine stations).

3. Results
==========

The figures of runs p03 and p04 are compared in the following table. IR drop
was measured by ``--only power,ir --out build/so_pipe_ir``.

===================================  ==============  ==============
Figure                               p03             p04
===================================  ==============  ==============
IR drop VDD, sign-off                2.195%          1.040%
IR drop VSS, sign-off                2.090%          pass
Worst cell drop, VDD (mV)            5.3             3.3
Power at TT, workload (mW)           230.9           229.1
Setup / hold slack, flow (ps)        +30.9 / +12.5   +22.2 / +12.7
Gcell edges over adjusted capacity   56              106
Router violations                    0               0
Register skew / insertion, SS (ps)   19.8 / 241.2    15.9 / 241.8
Worst clock-pin slew, SS (ps)        48.4            47.4
===================================  ==============  ==============

The failing item::

    FAIL  ir           1 of 2 items passed, 668 s
          fail drop/VDD: 1.0396 % (at most 1), 7.28 mV at u_datapath.u_row_read.g_bank[4].u_ram.u_ram (97.438, 148.992)

4. Open
=======

VDD still misses by 0.04 points at bank 4. The solver's currents show the
bank's current entering at its pin edge and leaving mostly through the two
straps nearest to it, so straps nearer the pin edge, or a finer pitch over
the banks alone, are the next step. The timing, logic and decks groups were
not run on this layout.
