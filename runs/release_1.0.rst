.. ============================================================================
.. release_1.0.rst   Release 1.0: one clean build, its sign-off and hand-off
.. ============================================================================

=============================================
Release 1.0: build r1 of commit 2a23582
=============================================

1. Build
========

Release 1.0 is commit 2a23582. Run r1 is one build of it in a fresh clone,
by ``make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r1``, which builds both levels to GDS and views, runs ``signoff
run`` whole on each level (with ``--record``), runs each level's own checks
and ends with ``make handoff``. The commits after 2a23582 change documents,
``runs/`` and the recorded sign-off figures only; no input of any stage.

A first build of commit 377a2f3 (run r0) was stopped during the partition's
sign-off, which failed its electrical check on ``bo_valid``: a repair had
taken the port's buffer. CI of the same commit failed the top's early
sign-off (a source latency on the ``axi_clk`` port, which sign-off's ``sdc``
check takes only on a clock) and its own check, which read the shift mode's
latency into the functional timing. Commits f360ab1 and 2a23582 fix the
three. r1 ran in r0's clone, brought to 2a23582 by ``git pull``, so its
``build/`` was not empty: the stage runner kept the partition's stages from
synthesis to routing, whose inputs' content is the same at both commits, and
reran the partition from its ECO and the whole top (its constraints had
changed). A second fresh clone of 2a23582 with an empty ``build/`` then ran
``make LEVEL=dpr_pipe THREADS=4 views`` and ``make LEVEL=chixoy_dpr
THREADS=4 views`` (no sign-off): both levels' final netlists and DEFs, the
partition's Liberty at SS and its LEF came out byte for byte equal to r1's,
and both GDS files hold the same geometry (KLayout's layout compare; the
files differ only in their dates). So r1's layout is the one that an empty
``build/`` gives.

The parts of r1 took the following times (``build/signoff_parts/results``).

====================  ========  ==========================================
Part                  Time, s   Verdict
====================  ========  ==========================================
build-dpr_pipe        146       pass (stages from the ECO on; see above)
build-chixoy_dpr      439       pass
run-dpr_pipe          2191      SIGNOFF PASS, 28 passed
run-chixoy_dpr        5264      SIGNOFF PASS, 29 passed
checks-dpr_pipe       139       FAIL: clock_slew at SS, one pin at 60.6 ps
checks-chixoy_dpr     1620      FAIL: clock_tree (plan's limits per level)
handoff               134       FAIL: read-back check refused the run
====================  ========  ==========================================

2. Sign-off of the partition
============================

``signoff run signoff/dpr_pipe.toml -j 4 --record`` on r1, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 110 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  placement    4 of 4 items passed, 572 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  bench        15 of 15 items passed, 1035 s
    PASS  macros       11 of 11 items passed, 1154 s
    PASS  power        3 of 3 items passed, 1321 s
    PASS  parasitics   3 of 3 items passed, 1450 s
    PASS  electrical   13 of 13 items passed, 1452 s
    PASS  slack        36 of 36 items passed, 1455 s
    PASS  corners      11 of 11 items passed, 1455 s
    PASS  coverage     3 of 3 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 1675 s
    PASS  exceptions   3 of 3 items passed, 2008 s
    PASS  constrained  19 of 19 items passed, 2009 s
    PASS  clocks       10 of 10 items passed, 2009 s
    PASS  sdc          20 of 20 items passed, 2011 s
    PASS  gatesim      24 of 24 items passed, 2046 s
    PASS  drc          3 of 3 items passed, 2100 s
    PASS  mutants      2 of 2 items passed, 2174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (report.json), in ps::

    setup/func/SS         2.0 ps  phv_tag[3] to u_datapath.u_phv_input.in_tag[3]$_DFF_P_/D
    hold/func/SS         29.3 ps  u_datapath.u_row_read.row[794]$_DFF_P_/QN to u_datapath.u_row_read.row[905]$_DFF_P_/SI
    setup/func/TT        65.0 ps  phv_tag[3] to u_datapath.u_phv_input.in_tag[3]$_DFF_P_/D
    hold/func/TT         18.5 ps  u_datapath.u_row_read.row[745]$_DFF_P_/QN to u_datapath.u_row_read.row[744]$_DFF_P_/SI
    setup/func/FF        99.9 ps  phv_tag[3] to u_datapath.u_phv_input.in_tag[3]$_DFF_P_/D
    hold/func/FF         12.5 ps  u_datapath.u_row_read.row[985]$_DFF_P_/QN to u_walker.u_config.tenant_write_index[2]$_DFF_
    setup/shift/SS     3672.4 ps  scan_in[1] to u_walker.u_walk.stage_length[3][22]$_DFF_P_/SI
    hold/shift/SS        29.3 ps  u_datapath.u_row_read.row[794]$_DFF_P_/QN to u_datapath.u_row_read.row[905]$_DFF_P_/SI
    setup/shift/TT     3764.5 ps  scan_in[1] to u_walker.u_walk.stage_length[3][22]$_DFF_P_/SI
    hold/shift/TT        18.5 ps  u_datapath.u_row_read.row[745]$_DFF_P_/QN to u_datapath.u_row_read.row[744]$_DFF_P_/SI
    setup/shift/FF     3816.9 ps  scan_in[1] to u_walker.u_walk.stage_length[3][22]$_DFF_P_/SI
    hold/shift/FF        12.5 ps  u_datapath.u_row_read.row[985]$_DFF_P_/QN to u_walker.u_config.tenant_write_index[2]$_DFF_

Static drop from the partition's pins: VDD 0.60%, VSS 0.52% (limit 1.0%).

3. Sign-off of the top
======================

``signoff run signoff/chixoy_dpr.toml -j 4 --record`` on r1, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  crossings    3 of 3 items passed, 127 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 461 s
    PASS  parasitics   3 of 3 items passed, 701 s
    PASS  electrical   13 of 13 items passed, 702 s
    PASS  slack        36 of 36 items passed, 704 s
    PASS  corners      11 of 11 items passed, 704 s
    PASS  lvs          7 of 7 items passed, 722 s
    PASS  macros       7 of 7 items passed, 773 s
    PASS  coverage     3 of 3 items passed, 863 s
    PASS  power        4 of 4 items passed, 1022 s
    PASS  bench        15 of 15 items passed, 1235 s
    PASS  exceptions   3 of 3 items passed, 2420 s
    PASS  clocks       16 of 16 items passed, 2420 s
    PASS  constrained  19 of 19 items passed, 2422 s
    PASS  sdc          21 of 21 items passed, 2432 s
    PASS  routing      6 of 6 items passed, 2450 s
    PASS  gatesim      22 of 22 items passed, 2737 s
    PASS  ir           2 of 2 items passed, 3961 s
    PASS  mutants      2 of 2 items passed, 4219 s
    PASS  drc          3 of 3 items passed, 5259 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chixoy_dpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner (report.json), in ps::

    setup/func/SS         6.1 ps  u_reset_tree.partition_q[3]$_DFF_P_/QN to u_pipe3/rst_n
    hold/func/SS         25.9 ps  u_reset_tree.south_q[1]$_DFF_P_/QN to u_bo1_inner.valid_q$_DFF_P_/SI
    setup/func/TT       107.2 ps  phv3_valid to u_phv3_pin.skid_data[561]$_DFFE_PP_/D
    hold/func/TT         17.3 ps  u_reset_tree.south_q[1]$_DFF_P_/QN to u_bo1_inner.valid_q$_DFF_P_/SI
    setup/func/FF       158.1 ps  phv3_valid to u_phv3_pin.skid_data[561]$_DFFE_PP_/D
    hold/func/FF          9.2 ps  u_phv1_pin.skid_data[276]$_DFFE_PP_/QN to u_phv1_pin.main_data[306]$_DFFE_PP_/SI
    setup/shift/SS      479.8 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/SS        25.9 ps  u_reset_tree.south_q[1]$_DFF_P_/QN to u_bo1_inner.valid_q$_DFF_P_/SI
    setup/shift/TT      549.0 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/TT        17.3 ps  u_reset_tree.south_q[1]$_DFF_P_/QN to u_bo1_inner.valid_q$_DFF_P_/SI
    setup/shift/FF      585.0 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/FF         9.2 ps  u_phv1_pin.skid_data[276]$_DFFE_PP_/QN to u_phv1_pin.main_data[306]$_DFFE_PP_/SI

Static drop from the bumps: VDD 1.90% at u_pipe3, VSS 1.88% at u_pipe2 (limit
2.0%). Mutants: 28 of 30 caught and 20 of 20 in control logic; the two
survivors are those of ``runs/mutants.rst``. The partition run caught 30 of 30
and 20 of 20.

4. Own checks
=============

``make -k checks`` of the partition on r1 (part checks-dpr_pipe): every
check passes but ``clock_slew`` at SS, where one pin of the tree,
``clkbuf_2_2_0_clk/A``, reads 60.6 ps in both modes against the constraints'
60 ps (TT 55.5 ps, FF 53.6 ps). Its clock tree: 227.0 ps and 18.0 ps of skew
at SS, within the plan's 240 and 30 ps. SLVT share 7.1%. Scan: four chains of
3,212 to 3,213 flops.

The top's checks were read from the second, empty-build clone, whose layout
equals r1's (section 1), by ``make LEVEL=chixoy_dpr -k checks``: utilization,
outline (371.5 x 408.2 um), channels (10.8 um, repeaters only, keep-out
clear), SLVT share (14.5%), clock-tree slew (57.5 ps at SS) and flat timing
pass; ``clock_tree`` fails on the plan's limits per level (skew 33.8 ps,
insertion 499.1 ps, boundary skew 20.9 to 57.8 ps; the partition pins at
242.7 ps pass). Flat timing, func: setup +6.10 ps and hold +26.06 ps at SS,
hold +9.73 ps at FF; per-bank read slack 353.9 ps (sideband bank) to
407.6 ps at SS, equal in all four placements, and at least 375.2 ps at FF.
``make LEVEL=chixoy_dpr budget_check`` on r1 passes in both modes; the most
that the top takes, by group, against its budget in ps: PHV control 308.2 of
332, PHV data 468.8 of 487, phv_ready 371.7 of 395, bo_credit 269.2 of 383,
bo_valid 246.6 of 329, burst data 337.2 of 409, cfg_req_valid 263.3 of 281,
cfg request 366.0 of 387, cfg response 399.4 of 415, reset 161.9 of 170; in
shift, scan_in 5357.4 and scan_out 5192.8 of 6000.

r1's own part checks-chixoy_dpr gave the same verdicts and, in addition,
passes of scan flush, four-state reset, floorplan targets and budget_check;
only clock_tree failed.

The hand-off step of r1 failed: the read-back check of the hand-off SDC
refuses a session whose environment holds any sign-off variable, and make
passed ``SIGNOFF_CORES`` from the command line into it. The sessions that
had run before (the partition's SS and TT) passed. So r1 has no hand-off
manifest; the views themselves were built. Commit after 4552e0f unsets every
SIGNOFF_* variable for that session; the hand-off step was not run again.

5. CI
=====

``.ci/run`` in a fresh clone of 2a23582 with an empty HOME: 10 passed, 0
failed, in 1,731 s.

6. Not run
==========

``signoff run --release`` was not run on either level: each is another whole
run (37 and 88 minutes on r1), and they did not fit before this record. The
figures that a release run compares against are r1's, recorded in
``runs/signoff.csv``.
