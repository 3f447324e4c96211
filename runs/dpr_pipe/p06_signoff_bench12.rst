.. ============================================================================
.. p06_signoff_bench12.rst   Partition sign-off on run p06, twelve bench runs
.. ============================================================================

===================================================
Sign-off of dpr_pipe on run p06 with twelve runs
===================================================

1. Run
======

The whole sign-off ran again on the layout of run p06 (views and final files
in ``build/dpr_pipe``, unchanged) with the sources and configuration of
commit 2ab40dd, whose bench adds the ``graphs`` run and the receiver rule of
the interface specification, section 3.5 (runs/dpr_pipe/walker_cases.rst).
The RTL is that of the earlier pass. The command was ``signoff run
signoff/dpr_pipe.toml -j 4 --record``; it took 41 minutes.

2. Report
=========

The verdict and figures, as printed (lines cut at 230 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  crossings    2 of 2 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 526 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 1106 s
    PASS  bench        15 of 15 items passed, 1155 s
    PASS  placement    4 of 4 items passed, 1158 s
    PASS  grid         7 of 7 items passed, 1377 s
    PASS  parasitics   3 of 3 items passed, 1537 s
    PASS  electrical   13 of 13 items passed, 1537 s
    PASS  slack        36 of 36 items passed, 1539 s
    PASS  corners      11 of 11 items passed, 1539 s
    PASS  routing      6 of 6 items passed, 1540 s
    PASS  power        3 of 3 items passed, 1625 s
    PASS  rtl          7 of 7 items passed, 1702 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  macros       11 of 11 items passed, 2259 s
    PASS  exceptions   3 of 3 items passed, 2288 s
    PASS  clocks       10 of 10 items passed, 2289 s
    PASS  constrained  19 of 19 items passed, 2289 s
    PASS  sdc          20 of 20 items passed, 2290 s
    PASS  gatesim      24 of 24 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 2392 s
    PASS  mutants      2 of 2 items passed, 2440 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_phv_per_kcycle=500.3 bench_cycles=4379 bench_phv_per_kcycle_large=250 bench_read_latency_max=6 bench_read_latency_spread=0 synth_cells=55873 die_area_um2=26441 core_area_um2=25729 cell_area_um2=10615 wire_length_um=
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Not covered
==============

As in the pass of run p06 (runs/dpr_pipe/p06_signoff_pass.rst, section 3):
the macros have no layout, power and IR drop are estimates, and the
partition's budgets derived from the top's routes stand as an open item.
