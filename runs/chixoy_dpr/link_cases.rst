.. ============================================================================
.. link_cases.rst   Burst-link and crossbar cases of the top bench
.. ============================================================================

==============================================
Burst-link and crossbar cases of chixoy_dpr
==============================================

1. Cases
========

The top bench's receivers follow the rule of the interface specification
(sections 3.5 and 4.2) in every run. From the rise of ``bo<p>_up`` each
buffer is granted once for each use and only when it is empty, so bursts of
complete streams held across a core reset keep their buffers until they
drain. The bursts of a stream cut by the reset leave their buffers at the
fall. Every run fails on an overrun, a burst arriving while all of the
receiver's buffers hold bursts.

The run ``reset_held`` first takes every row byte 0 to 127 to every lane of
every pipe with each bit at 0 and at 1. The tenant's nodes 0 to 4 emit
prefixes of 1, 2, 4, 8 and 16 bytes under ``hv`` bits 0 to 4 and node 5 the
whole row, so a prefix of P bytes brings row byte b to lane (P + b) mod 32.
Prefixes 0 to 31, each on a fixed row and on its complement, cover all 4,096
pairs of lane and row byte in 64 streams a pipe. The run then asserts
``rst_n`` for 8 ``clk`` cycles in mid-traffic, once alone and once with
``axi_aresetn`` for 4 ``axi_clk`` cycles, while the receivers (4, 6, 8 and 5
buffers) hold the bursts of complete streams listed in the following table.
They drain one burst every 120, 100, 140 and 110 cycles from one gap after
the assertion. Traffic after each reset is checked, and so are the counters.

=================  ==========  ==========  ==========  ==========
Reset              Pipe 0      Pipe 1      Pipe 2      Pipe 3
=================  ==========  ==========  ==========  ==========
``rst_n`` alone    4 of 4      3 of 6,     6 of 8,     1 of 5,
                               3 open      2 credits   4 open
                                           left
Both resets        2 of 4,     6 of 6      5 of 8,     0 of 5,
                   2 open                  3 credits   5 open
                                           left
=================  ==========  ==========  ==========  ==========

The cases, their tests and results on commit cc709eb are listed in the
following table. Each check was seen to fail once on a copy with the fault
made by hand, and the run, seed and first failing line of that copy are
given. The cases are the receiver rule after a core reset, the bursts held at
the reset still being held when traffic resumes, row bit 597 (bit 5 of row
byte 53) stuck at 1 in the crossbar, and the sweep's count of lane, row byte,
bit and value cases.

===============  ====================  ==========  ================================================
Case             Test                  Result      Seen to fail
===============  ====================  ==========  ================================================
Receiver rule    Overrun check in all  Pass, 0     Bench copy that grants every buffer at the
                 11 runs, the resets   overruns    rise: ``reset_held``, seed 1: ``ERROR cycle
                 of ``reset_held``                 1647: pipe 0: overrun, 5 bursts held in 4
                                                   buffers``. The other ten runs pass on it.
Held at rise     Setup checks of       Pass        Drain gaps of 48 to 72 cycles:
                 ``reset_held``                    ``reset_held``, seed 1: ``ERROR cycle 3605:
                                                   pipe 3: the bursts held at the reset drained
                                                   before traffic resumed``
Row bit 597      Crossbar sweep of     Pass        RTL copy with the bit stuck at 1 at lane 0 of
                 ``reset_held``                    pipe 0: ``reset_held``, seed 1: ``ERROR cycle
                                                   520: pipe 0 tag 0017 burst 1: byte 0 is a3,
                                                   expected 83``. The same at lane 15: ``ERROR
                                                   cycle 928: pipe 0 tag 0035 burst 1: byte 15 is
                                                   fe, expected de``
Sweep count      Case count of the     Pass        Bench copy without prefix 31: ``reset_held``,
                 sweep                             seed 1: ``ERROR cycle 1102: crossbar sweep:
                                                   2048 cases of lane, row byte, bit and value
                                                   not sent``
===============  ====================  ==========  ================================================

2. Sign-off
===========

The source groups ran on commit cc709eb by ``signoff run
signoff/chixoy_dpr.toml --only design,bench,coverage,mutants -j 4``, in 743
s. The results are listed in the following table.

==============================  ==========================  =================
Figure                          Run t16, bench f12afb0      Commit cc709eb
==============================  ==========================  =================
Bench runs                      10                          11
Bench run time, all runs        5.1 s                       6.3 s
Lines, branches covered         100%, 99.7%                 100%, 99.7%
Mutants caught, all             27 of 30                    28 of 30
Mutants caught, control         20 of 20                    20 of 20
==============================  ==========================  =================

Mutant 2 of the draw (``dpr_crossbar_lane.v`` line 47, row bit 597 stuck at
1) is now caught by ``reset_held``, whose first failing line is ``ERROR cycle
930: pipe 0 tag 0035 burst 1: byte 15 is fe, expected de``. That is the line
of the copy stuck at lane 15 (row byte 53 reaches lane 15 with a prefix of
26 bytes), so the mutant sits in lane 15, where the check's note places its
logic, and not in lane 0, whose name the row net carries. Mutants 1
(``dpr_beat_plan.v`` line 201) and 20 (``dpr_store_ram.v`` line 16) survive
as before, for the reasons given in the mutant record.

The copies were built with ``verilator --binary --timing --timescale 1ns/1ps
--top-module chixoy_dpr_tb`` on the files of ``designs/chixoy_dpr.json``, the
memory models in ``tb/models`` and the bench, and run with ``+test=reset_held
+period_ns=0.709``. The hand-made copy stuck at lane 15 also fails
``mixed`` with seed 2 when it starts from zeros, but passes it from the
all-ones start that the mutant check uses, as the check's mutant does.
