.. ============================================================================
.. t08_whole_signoff.rst   Whole sign-off of the top on run t08
.. ============================================================================

==============================================
Sign-off of chixoy_dpr on run t08: FAIL
==============================================

1. Run
======

The whole sign-off ran on the layout of run t08 (commit 8ad3865) with the
sources and configuration of commit 763814e, by ``signoff run
signoff/chixoy_dpr.toml -j 6 --record``, after the partition's whole run had
passed on layout p06. It took 49 minutes, most of it in DRC.

2. Report
=========

The verdict and the failing items, as printed (lines cut at 230 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 48 s
    FAIL  structure    6 of 7 items passed, 49 s
            fail latch: 48 latches not listed under [[allow]] what = "latch": scan_lockup_0_12, scan_lockup_0_13, scan_lockup_0_14, scan_lockup_10_30, scan_lockup_10_31 and 43 more
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    3 of 3 items passed, 100 s
    PASS  grid         7 of 7 items passed, 219 s
    PASS  bench        14 of 14 items passed, 346 s
    PASS  macros       7 of 7 items passed, 405 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  corners      11 of 11 items passed, 445 s
    FAIL  slack        35 of 36 items passed, 449 s
            fail setup/func/SS: -0.009208 ns (at least 0), phv2_data[195] to u_phv2_pin.skid_data[249]$_DFFE_PP_/D; 260 of 30396 endpoints miss, by 0.5202 ns in all
    FAIL  equiv        5 of 6 items passed, 450 s
            fail macros: 16 of 2488 macro inputs differ from the synthesised netlist: u_pipe3/scan_in[0], u_pipe3/scan_in[1], u_pipe3/scan_in[2], u_pipe3/scan_in[3], u_pipe2/scan_in[0] and 11 more
    PASS  power        4 of 4 items passed, 510 s
    PASS  coverage     3 of 3 items passed, 530 s
    FAIL  lvs          6 of 7 items passed, 606 s
            fail wells: 32 n-wells reach no tap (fill every row): 2.457,207.63 um, 2.079,201.15 um, 2.457,203.31 um, 2.484,204.3225 um, 67.662,201.69 um and 27 more
    FAIL  ir           0 of 2 items passed, 716 s
            fail drop/VDD: 16.917 % (at most 2), 118 mV at u_pipe2 (66.528, 99.567)
            fail drop/VSS: 13.822 % (at most 2), 96.8 mV at u_pipe2 (66.528, 99.951)
    PASS  routing      6 of 6 items passed, 855 s
    FAIL  rtl          5 of 6 items passed, 887 s
            fail macros: 16 of 2488 macro inputs differ from the RTL: u_pipe3/scan_in[0], u_pipe3/scan_in[1], u_pipe3/scan_in[2], u_pipe3/scan_in[3], u_pipe2/scan_in[0] and 11 more
    FAIL  gatesim      16 of 20 items passed, 1074 s
            fail synth/test=mixed: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 6481: AXI read 1110: data 0000000e, expected 00000037; see /var/cache/chixoy/build/signoff/chixoy_dpr/gatesim/synth/run.test=mixed.seed1
            fail synth/test=mixed,seed=2: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 4955: AXI read 1110: data 0000000e, expected 00000037; see /var/cache/chixoy/build/signoff/chixoy_dpr/gatesim/synth/run.test=mixe
            fail final/test=mixed: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 6481: AXI read 1110: data 0000000e, expected 00000037; see /var/cache/chixoy/build/signoff/chixoy_dpr/gatesim/final/run.test=mixed.seed1
            fail final/test=mixed,seed=2: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 4955: AXI read 1110: data 0000000e, expected 00000037; see /var/cache/chixoy/build/signoff/chixoy_dpr/gatesim/final/run.test=mixe
    PASS  exceptions   3 of 3 items passed, 1701 s
    PASS  clocks       13 of 13 items passed, 1701 s
    PASS  constrained  19 of 19 items passed, 1702 s
    PASS  sdc          21 of 21 items passed, 1708 s
    PASS  mutants      2 of 2 items passed, 2170 s
    PASS  drc          3 of 3 items passed, 2845 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_phv_per_kcycle=500 bench_cycles=8005 synth_cells=37352 die_area_um2=1.5167e+05 core_area_um2=1.5147e+05 cell_area_um2=10462 wire_length_um=1.3058e+06 power_mw=964.97 period_ns=0.709 setup_slack_ns=-0.009208 hold_sla
    SIGNOFF FAIL chixoy_dpr (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, ir, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

3. Diagnosis and what followed
==============================

============  =================================================================
Check         Cause and answer
============  =================================================================
structure     The 48 scan lockup latches were not listed; now listed with
              their reason (commit e775b1a).
equiv, rtl    The partitions' scan inputs come from the spine's share of each
              chain in the layout and from the ports in the RTL; they are now
              held at 0 in the comparison, since only shift mode reads them.
              A run of ``--only equiv,structure`` then passed both.
gatesim       The bench run ``test=mixed`` checked ``ECC_CORRECTED`` over graph
              nodes it never wrote, which are random at gate level; the bench
              now writes every node of each group it uses (commit f12afb0),
              and ``--only gatesim`` then passed 20 of 20 on these netlists.
slack         Hold repair put the north inputs' delay after the pin station's
              load multiplexer; open.
ir            The top grid does not carry the partitions' current; open.
lvs           Blocked channel rows were left without fill, so the wells of the
              west channel's repeaters reach no tap; the flow now fills every
              row (commit 5c9c794), not yet rerun through sign-off.
============  =================================================================
