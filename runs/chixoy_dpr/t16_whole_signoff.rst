.. ============================================================================
.. t16_whole_signoff.rst   Whole sign-off of the top on run t16
.. ============================================================================

==============================================
Sign-off of chixoy_dpr on run t16
==============================================

1. Run
======

The whole sign-off ran on the layout of run t16 with the sources and
configuration of commit d33708c, by ``signoff run signoff/chixoy_dpr.toml -j 6
--record``, after the partition's whole run had passed on layout p06. It took
60 minutes.

2. Report
=========

The verdict and the failing items, as printed (lines cut at 230 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  crossings    3 of 3 items passed, 94 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  bench        14 of 14 items passed, 360 s
    PASS  macros       7 of 7 items passed, 361 s
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 388 s
    PASS  corners      11 of 11 items passed, 391 s
    FAIL  slack        36 of 37 items passed, 392 s
            fail pending/setup/func/SS: nothing fails under the pending row chixoy_dpr:slack:setup/func/SS: remove the row
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  power        4 of 4 items passed, 626 s
    FAIL  lvs          7 of 8 items passed, 661 s
            fail pending/wells: nothing fails under the pending row chixoy_dpr:lvs:wells: remove the row
    PASS  routing      6 of 6 items passed, 1257 s
    PASS  gatesim      20 of 20 items passed, 1280 s
    PASS  exceptions   3 of 3 items passed, 1862 s
    PASS  clocks       13 of 13 items passed, 1863 s
    PASS  constrained  19 of 19 items passed, 1864 s
    PASS  sdc          21 of 21 items passed, 1874 s
    PASS  mutants      2 of 2 items passed, 2430 s
    FAIL  ir           1 of 3 items passed, 3000 s
            fail pending/drop/VDD: nothing fails under the pending row chixoy_dpr:ir:drop/VDD: remove the row
            fail drop/VSS: 2.2693 % (at most 2), 15.9 mV at hold23766 (218.079, 404.46) [open: run t08: 13.8% against 2.0%, same cause]
    PASS  drc          3 of 3 items passed, 3357 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_phv_per_kcycle=500 bench_cycles=8005 synth_cells=37352 die_area_um2=1.5167e+05 core_area_um2=1.5147e+05 cell_area_um2=10368 wire_length_um=1.3254e+06 power_mw=965.12 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.
    SIGNOFF FAIL chixoy_dpr (not signed off): 26 passed; failed: ir, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

3. Diagnosis
============

Setup, LVS and the VDD drop now pass; their failures above are only the
pending rows of run t08, which this run found covering nothing, and those rows
are gone. The one real failure is the VSS drop, 2.27% (15.9 mV) against the
top's 2.0%, at (218.1, 404.5) um: the north strip of the spine east of the
monitor keep-out, where the top's M6 straps stop at the keep-out and the strip
has no feed of its own. It stands in ``signoff/pending``; a VSS strap or M6
links east of the keep-out's edge are the next change. With the pending list
as committed after this run, the run's verdict would be SIGNOFF OPEN, not a
pass: the subsystem is not signed off.
