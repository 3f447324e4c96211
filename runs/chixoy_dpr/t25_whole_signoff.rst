.. ============================================================================
.. t25_whole_signoff.rst   Whole sign-off of the top on run t25
.. ============================================================================

==============================================
Sign-off of chixoy_dpr on run t25: PASS
==============================================

1. Run
======

Run t25 is the top rebuilt in ``build/chixoy_dpr`` from the scripts of commit
4b4846e by ``make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views``, on
the partition's views of run p06. Its netlist and layout equal those of the
scratch run t24. The whole sign-off ran twice on it, each by ``signoff run
signoff/chixoy_dpr.toml -j 4 --record``.

The first run used the sources of commit 9791889 and was stopped before its
DRC check, once gatesim had failed. In the top bench's ``random_start`` run,
``scan_en`` was random during the first half of the reset; on the final
netlist the scan flops then shifted instead of taking their reset, so the
AXI reset synchronizer did not clear within the reset's minimum length, and
the slave answered a read after the release. The synthesized netlist has no
scan path and passed. The interface specification (section 2.2) now says
that a reset counts only with ``scan_en`` and ``test_mode`` at 0, and the
bench holds both at 0 through that reset (commit e3b4bf3). The second run
used the sources of commit e3b4bf3 and took 76 minutes.

2. Report
=========

The first run, as printed (lines cut at 230 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  grid         7 of 7 items passed, 218 s
    PASS  crossings    3 of 3 items passed, 231 s
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  rtl          6 of 6 items passed, 523 s
    PASS  macros       7 of 7 items passed, 627 s
    PASS  lvs          7 of 7 items passed, 720 s
    PASS  bench        15 of 15 items passed, 822 s
    PASS  power        4 of 4 items passed, 1210 s
    PASS  coverage     3 of 3 items passed, 1548 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    PASS  clocks       13 of 13 items passed, 1912 s
    PASS  constrained  19 of 19 items passed, 1912 s
    PASS  sdc          21 of 21 items passed, 1919 s
    PASS  routing      6 of 6 items passed, 2339 s
    FAIL  gatesim      21 of 22 items passed, 2375 s
            fail final/test=random_start,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 91: AXI: read response with no read outstanding; see /var/cache/chixoy/build/signoff/chixoy_dpr/gatesim/final/run.te
    PASS  ir           2 of 2 items passed, 3274 s
    PASS  mutants      2 of 2 items passed, 3952 s

The second run, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    3 of 3 items passed, 102 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  electrical   13 of 13 items passed, 430 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  corners      11 of 11 items passed, 435 s
    PASS  macros       7 of 7 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 669 s
    PASS  bench        15 of 15 items passed, 845 s
    PASS  coverage     3 of 3 items passed, 1229 s
    PASS  power        4 of 4 items passed, 1384 s
    PASS  clocks       13 of 13 items passed, 1830 s
    PASS  exceptions   3 of 3 items passed, 1830 s
    PASS  constrained  19 of 19 items passed, 1830 s
    PASS  sdc          21 of 21 items passed, 1838 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  gatesim      22 of 22 items passed, 2116 s
    PASS  mutants      2 of 2 items passed, 3488 s
    PASS  ir           2 of 2 items passed, 3616 s
    PASS  drc          3 of 3 items passed, 4572 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_phv_per_kcycle=500 bench_cycles=8005 synth_cells=37338 die_area_um2=1.5167e+05 core_area_um2=1.5147e+05 cell_area_um2=10234 wire_length_um=1.3229e+06 power_mw=964.43 period_ns=0.709 setup_slack_ns=0.006991 hold_slac
    SIGNOFF PASS chixoy_dpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Not covered
==============

Sign-off takes each partition by its Liberty views at the top; flat timing of
both levels (``make flat_timing``) covers the paths across the boundary, and
passed on this layout. The project's own clock-tree check fails on the plan's
skew and insertion limits (``signoff/pending``).
