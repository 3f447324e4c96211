.. ============================================================================
.. p06_signoff_pass.rst   Whole sign-off of the partition on run p06
.. ============================================================================

==========================================
Sign-off of dpr_pipe on run p06: PASS
==========================================

1. Run
======

The whole sign-off ran on the layout of run p06 (views and final files in
``build/dpr_pipe``) with the sources and configuration of commit 4ebc922,
by ``signoff run signoff/dpr_pipe.toml -j 6 --record``. It took 26 minutes.
An earlier whole run on the same layout stopped at ``structure``, which found
six inputs that the partition never reads (``cfg_req_wdata[31:27]``, which the
specification ignores, and ``test_mode``, since the partition has no clock
gate); the configuration now lists them with that reason, and that run was
ended so that this one could start.

2. Report
=========

The verdict and figures, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  bench        14 of 14 items passed, 109 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 260 s
    PASS  placement    4 of 4 items passed, 504 s
    PASS  grid         7 of 7 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 662 s
    PASS  coverage     3 of 3 items passed, 767 s
    PASS  routing      6 of 6 items passed, 794 s
    PASS  parasitics   3 of 3 items passed, 939 s
    PASS  electrical   13 of 13 items passed, 939 s
    PASS  slack        36 of 36 items passed, 941 s
    PASS  corners      11 of 11 items passed, 941 s
    PASS  macros       11 of 11 items passed, 957 s
    PASS  gatesim      22 of 22 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  power        3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1566 s
    PASS  clocks       10 of 10 items passed, 1566 s
    PASS  constrained  19 of 19 items passed, 1566 s
    PASS  sdc          20 of 20 items passed, 1567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_phv_per_kcycle=500.3 bench_cycles=4379 bench_phv_per_kcycle_large=250 bench_read_latency_max=6 bench_read_latency_spread=0 synth_cells=55873 die_area_um2=26441 core_area_um2=25729 cell_area_um2=10615 wire_length_um=6.3628e+05 power_mw=232.5 period_ns=0.709 setup_slack_ns=0.03889 hold_slack_ns=0.01224 timed_endpoints=55422 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Not covered
==============

The macros have no layout, so DRC and LVS take them as their LEF pins. Their
power is the Liberty's plus the specification's 1.5 and 1.2 mW, so power and
IR drop are estimates. The deck ran on 56 of the die's 280 windows. The
partition met sign-off against port budgets of 30% of the period; the budgets
derived from the top's routes (``constraints/dpr_pipe.budget.tcl``) ask for
443 ps outside on the PHV inputs, which a trial (run p07) missed by 53 ps at
the ring counter, so the partition's budgets stand as an open item, and flat
timing of both levels is the check of the paths across the boundary.
