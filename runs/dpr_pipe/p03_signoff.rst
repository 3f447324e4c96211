.. ============================================================================
.. p03_signoff.rst   Sign-off groups on the routed layout of run p03
.. ============================================================================

=======================================
Sign-off of run p03: timing and layout
=======================================

1. Runs
=======

The groups were run one at a time on the final layout of run p03 (commit
c0987b3), each into a folder of its own, as listed in the following table.

======  ==============================================================  =======  ======
Group   Options                                                         Verdict  Time
======  ==============================================================  =======  ======
timing  ``--only timing --out build/so_pipe_timing``                    FAIL     28 min
layout  ``--only layout --out build/so_pipe_layout``                    FAIL     13 min
early   ``--early build/dpr_pipe/place.def --out build/so_pipe_early``  PARTIAL  7 min
======  ==============================================================  =======  ======

Each ran with ``-j 4``, the early run with ``-j 2``. The logic and decks
groups were not run on this layout.

2. Timing
=========

Every check passed but exceptions. Setup slack is +40.5 ps at SS and hold
slack +12.0 ps at FF in the functional mode; the clock skew is 16.8 ps, the
port skew 10.6 ps and the clock-pin slew at TT 23.3 ps. The failing item::

    FAIL  exceptions   2 of 3 items passed
          fail reasons: 2 of 6 exceptions have no reason (a comment of three
          words or more right above or after it, or -comment):
          set_case_analysis at constraints/dpr_pipe.shift.sdc:44, set_case_analysis
          at constraints/dpr_pipe.shift.sdc:45

The two lines of the shift mode shared one comment above the first. Each now
has its own (commit c7d8afc), and the early run passed exceptions 3 of 3.

3. Layout
=========

Placement, grid, macros and routing passed, and power gave 230.9 mW at TT on
the workload. Static IR drop failed on both rails::

    fail drop/VDD: 2.195 % (at most 1), 15.4 mV at u_datapath.u_row_read.g_bank[1].u_ram.u_ram (54.454, 148.992)
    fail drop/VSS: 2.0899 % (at most 1), 14.6 mV at u_datapath.u_row_read.g_bank[4].u_ram.u_ram (97.438, 148.992)

Every cell dropped 5.3 mV or less. The 16 row banks dropped 9 to 15 mV. A
bank takes 9.3 mW in the sign-off (7.8 mW of its Liberty's internal power
and the 1.5 mW of the specification on top), and with M5 straps at a 5.4 um
pitch only one strap of each net crossed the 8.4 um wide bank: the solver's
currents show all 13 mA of bank 1 leaving its M4 pins through the strap at x
= 55.572 um. The M5 pitch is halved in run p04.
