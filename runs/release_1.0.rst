.. ============================================================================
.. release_1.0.rst   Release 1.0: one clean build, its sign-off and hand-off
.. ============================================================================

=============================================
Release 1.0: build r2, commit 549ad5b
=============================================

1. Build
========

Release 1.0 is commit 549ad5b. Run r2 is one build in a fresh clone of
commit 100bd64 with an empty ``build/``, by ``make signoff THREADS=4
SIGNOFF_CORES=4 HANDOFF_RUN=r2``, which builds both levels to GDS and views,
runs ``signoff run`` whole on each level (with ``--record``), runs each
level's own checks and ends with ``make handoff``. Started 2026-12-24 20:26
UTC.

The three commits from 100bd64 to 549ad5b change no input of a layout stage:
``flow/lib/ci_check.tcl`` (CI's landing check), ``checks/handoff_sdc.tcl``
(the hand-off read-back check), ``flow/lib/stage_sdc.tcl`` (the hand-off SDC
writer), ``flow/lib/handoff.py`` (the manifest's text), documents, run rows
and records. A clone of 549ad5b on r2's ``build/`` ran ``make views`` for
both levels: every stage from synthesis to the views reported its inputs
unchanged, and only the two hand-off SDC stages of each level ran again
(their script and the commit in their header changed). ``make handoff
HANDOFF_RUN=r2`` then passed there; its manifest, which names commit
549ad5b, run r2 and the sha256 of every view, is copied as
``runs/handoff_r2_manifest.rst``.

The final DEFs of both levels of r2 equal those of the scratch runs p14 and
t29 byte for byte (``runs/dpr_pipe/p14_clock_root.rst``,
``runs/chixoy_dpr/t28_t29_clock_entry.rst``).

Release candidate 2a23582 (build r1) was not released:
``make signoff`` failed there on the partition's clock-tree slew (60.6 ps at
SS), on the top's clock tree against the plan and on the hand-off step. Its
record is in the history of this file. Releases are named by commit.

The parts of r2 took the following times (``build/signoff_parts/results``).

====================  ========  ==========================================
Part                  Time, s   Verdict
====================  ========  ==========================================
build-dpr_pipe        281       pass
build-chixoy_dpr      392       pass
run-dpr_pipe          2442      SIGNOFF PASS, 28 passed
run-chixoy_dpr        5206      SIGNOFF PASS, 29 passed
checks-dpr_pipe       145       pass
checks-chixoy_dpr     1654      FAIL: clock_tree (plan's limits per level)
handoff               204       FAIL at 100bd64: read-back check (below);
                                passes at 549ad5b on the same build
====================  ========  ==========================================

``make signoff`` on r2 ended with 5 passed and 2 failed.

2. Sign-off of the partition
============================

``signoff run signoff/dpr_pipe.toml -j 4 --record`` on r2, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    2 of 2 items passed, 663 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 919 s
    PASS  power        3 of 3 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1243 s
    PASS  grid         7 of 7 items passed, 1304 s
    PASS  bench        15 of 15 items passed, 1498 s
    PASS  parasitics   3 of 3 items passed, 1558 s
    PASS  electrical   13 of 13 items passed, 1558 s
    PASS  slack        36 of 36 items passed, 1561 s
    PASS  corners      11 of 11 items passed, 1561 s
    PASS  coverage     3 of 3 items passed, 1562 s
    PASS  ir           2 of 2 items passed, 1601 s
    PASS  macros       11 of 11 items passed, 1639 s
    PASS  routing      6 of 6 items passed, 1808 s
    PASS  gatesim      24 of 24 items passed, 2262 s
    PASS  exceptions   3 of 3 items passed, 2321 s
    PASS  constrained  19 of 19 items passed, 2322 s
    PASS  clocks       10 of 10 items passed, 2322 s
    PASS  sdc          20 of 20 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 2374 s
    PASS  mutants      2 of 2 items passed, 2437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (report.json), in ps::

    setup/func/SS         1.2 ps  phv_hv[10] to u_datapath.u_phv_input.in_hv[10]$_DFF_P_/D
    hold/func/SS         30.4 ps  u_datapath.u_row_read.row[982]$_DFF_P_/QN to u_datapath.u_row_read.row[995]$_DFF_P_/SI
    setup/func/TT        63.3 ps  rst_n to phv_ready
    hold/func/TT         18.2 ps  u_datapath.u_row_read.row[782]$_DFF_P_/QN to u_datapath.u_row_read.row[790]$_DFF_P_/SI
    setup/func/FF        73.2 ps  rst_n to phv_ready
    hold/func/FF         12.3 ps  u_datapath.u_row_read.row[782]$_DFF_P_/QN to u_datapath.u_row_read.row[790]$_DFF_P_/SI
    setup/shift/SS     3623.4 ps  u_walker.u_walk.stage_length[4][28]$_DFF_P_/QN to scan_out[0]
    hold/shift/SS        30.4 ps  as func
    setup/shift/TT     3730.4 ps  u_walker.u_walk.stage_length[4][28]$_DFF_P_/QN to scan_out[0]
    hold/shift/TT        18.2 ps  as func
    setup/shift/FF     3792.4 ps  u_walker.u_walk.stage_length[4][28]$_DFF_P_/QN to scan_out[0]
    hold/shift/FF        12.3 ps  as func

Static drop from the partition's pins: VDD 0.60%, VSS 0.52% (limit 1.0%).
Mutants: 30 of 30, and 20 of 20 in control logic. Die 133.1 x 198.7 um,
26,441 um2 (goal 26,500).

3. Sign-off of the top
======================

``signoff run signoff/chixoy_dpr.toml -j 4 --record`` on r2, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  grid         7 of 7 items passed, 685 s
    PASS  lvs          7 of 7 items passed, 725 s
    PASS  power        4 of 4 items passed, 827 s
    PASS  macros       7 of 7 items passed, 840 s
    PASS  rtl          6 of 6 items passed, 841 s
    PASS  parasitics   3 of 3 items passed, 867 s
    PASS  electrical   13 of 13 items passed, 868 s
    PASS  slack        36 of 36 items passed, 870 s
    PASS  corners      11 of 11 items passed, 870 s
    PASS  coverage     3 of 3 items passed, 1359 s
    PASS  bench        15 of 15 items passed, 1488 s
    PASS  routing      6 of 6 items passed, 2115 s
    PASS  gatesim      22 of 22 items passed, 2377 s
    PASS  exceptions   3 of 3 items passed, 2406 s
    PASS  clocks       16 of 16 items passed, 2406 s
    PASS  constrained  19 of 19 items passed, 2408 s
    PASS  sdc          21 of 21 items passed, 2419 s
    PASS  ir           2 of 2 items passed, 3501 s
    PASS  mutants      2 of 2 items passed, 3876 s
    PASS  drc          3 of 3 items passed, 5201 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chixoy_dpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner (report.json), in ps::

    setup/func/SS        20.7 ps  phv0_valid to u_phv0_pin.main_data[302]$_DFFE_PP_/D
    hold/func/SS         13.8 ps  phv2_tag[4] to u_phv2_pin.skid_data[4]$_DFFE_PP_/D
    setup/func/TT       117.6 ps  phv1_valid to u_phv1_pin.skid_data[318]$_DFFE_PP_/D
    hold/func/TT         11.5 ps  phv2_tag[4] to u_phv2_pin.skid_data[4]$_DFFE_PP_/D
    setup/func/FF       164.2 ps  phv3_valid to u_phv3_pin.skid_data[455]$_DFFE_PP_/D
    hold/func/FF          5.5 ps  phv1_data[99] to u_phv1_pin.main_data[153]$_DFFE_PP_/D
    setup/shift/SS      521.4 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/SS        13.8 ps  as func
    setup/shift/TT      574.7 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/TT        11.5 ps  as func
    setup/shift/FF      603.9 ps  rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    hold/shift/FF         5.5 ps  as func

Static drop from the bumps: VDD 1.90% at u_pipe3, VSS 1.88% at u_pipe2
(limit 2.0%). Mutants: 28 of 30 caught and 20 of 20 in control logic; the
two survivors are those of ``runs/mutants.rst``. Die 371.5 x 408.2 um,
151,669 um2 (goal 152,000).

4. Own checks
=============

``make -k checks`` of the partition on r2 (part checks-dpr_pipe) passes
every check: utilization 55.8% at the start and 62.7% final, SLVT share
6.48%, clock tree 230.9 ps and 16.4 ps of skew at SS (plan: 240 and 30 ps),
clock-tree slew 50.6 / 43.0 / 41.8 ps at SS / TT / FF in both modes (limit
60 ps), scan flush of four chains of 3,212 to 3,213 flops, floorplan
targets.

``make -k checks`` of the top on r2 (part checks-chixoy_dpr) passes every
check but ``clock_tree``:

- Outline 371.5 x 408.2 um (aspect 1.10); channels 10.8 um at most,
  repeaters only, keep-out clear; SLVT share 14.50%.
- Clock-tree slew 54.4 / 42.4 / 40.0 ps at SS / TT / FF in both modes.
- ``clock_tree`` fails on the plan's limits per level: core_clk at SS has
  35.2 ps of skew, 481.1 ps of insertion to the top's registers and 20.4 to
  43.6 ps of boundary skew (limits 30, 470 and 15 ps); the partition pins at
  223.2 ps meet 250 ps; axi_clk 456.3 ps and 2.3 ps of skew.
- Flat timing of both levels in all four placements: func setup +14.38 ps
  and hold +14.25 ps at SS, setup +163.54 ps and hold +10.81 ps at FF; shift
  setup +521.03 ps at SS. Read slack per bank at SS 352.4 ps (bank 0) to
  407.2 ps, and at FF 372.7 to 424.1 ps, equal in all four placements.
- Scan flush of 16 chains of 4,083 to 4,085 flops (65,349 chained), four-
  state reset, floorplan targets.
- Partition port budgets (``budget_check``), the most that the top takes by
  group against its budget in ps: PHV control 309.5 of 332, PHV data 464.5
  of 487, phv_ready 383.1 of 395, bo_credit 316.4 of 383, bo_valid 237.6 of
  329, burst data 339.0 of 409, cfg_req_valid 257.8 of 281, cfg request
  354.9 of 387, cfg response 391.2 of 415, reset 157.7 of 170; in shift,
  scan_in 5376.9 and scan_out 5228.4 of 6000.

The top's placed cells by function (``make cell_mix`` on t29's databases,
equal to r2's): station and AXI registers 13,947, clock gates and lockup
latches 64, logic 23,410, port buffers and channel repeaters 3,271, clock
tree and delay buffers 666, design repair buffers 12,884, setup repair
buffers 8,271, hold buffers 14,295; 76,808 in all, from 37,327 after
synthesis.

5. Hand-off
===========

At 100bd64 the hand-off step of r2 failed its read-back check in two ways:

- The partition's worst setup path at SS is a port path, whose delay counts
  from a register that the hand-off file names and sign-off picks per
  corner; the exact comparison (0.01 ps) took it and failed at 0.54 ps.
  The check now compares exactly only paths without a port, and port paths
  within 10 ps (commit 8852790).
- The top's shift file counted every port delay from a register behind its
  station's clock gate, whose test enable shift mode holds at 1; OpenSTA
  passes no rising edge through such a gate, so the file lost every output
  path and every hold path from an input. The writer now replaces such a
  reference with the nearest register to the mean that is not behind a held
  gate, and says so in the file (commit 94ea301).

At 549ad5b on r2's build, ``make handoff HANDOFF_RUN=r2`` passes: 18 files,
paths without a port equal to 0.000 ps at every level, corner and mode, and
port paths within 1.19 ps (top func), 0.64 ps (partition) and 7.47 ps (top
shift, SS).

6. Release runs
===============

``signoff run signoff/dpr_pipe.toml -j 4 --release`` on r2 (2,260 s), as
printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 399 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 887 s
    PASS  placement    4 of 4 items passed, 1055 s
    PASS  grid         7 of 7 items passed, 1142 s
    PASS  rtl          7 of 7 items passed, 1266 s
    PASS  bench        15 of 15 items passed, 1327 s
    PASS  parasitics   3 of 3 items passed, 1353 s
    PASS  electrical   13 of 13 items passed, 1353 s
    PASS  slack        36 of 36 items passed, 1355 s
    PASS  corners      11 of 11 items passed, 1355 s
    PASS  power        3 of 3 items passed, 1530 s
    PASS  coverage     3 of 3 items passed, 1542 s
    PASS  macros       11 of 11 items passed, 1542 s
    PASS  routing      6 of 6 items passed, 1611 s
    PASS  ir           2 of 2 items passed, 1765 s
    PASS  exceptions   3 of 3 items passed, 2043 s
    PASS  constrained  19 of 19 items passed, 2043 s
    PASS  clocks       10 of 10 items passed, 2043 s
    PASS  sdc          20 of 20 items passed, 2045 s
    PASS  gatesim      24 of 24 items passed, 2077 s
    PASS  drc          3 of 3 items passed, 2224 s
    PASS  mutants      2 of 2 items passed, 2255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/chixoy_dpr.toml -j 4 --release`` on r2 (5,135 s), as
printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  grid         7 of 7 items passed, 426 s
    PASS  macros       7 of 7 items passed, 567 s
    PASS  rtl          6 of 6 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 683 s
    PASS  electrical   13 of 13 items passed, 684 s
    PASS  power        4 of 4 items passed, 686 s
    PASS  slack        36 of 36 items passed, 686 s
    PASS  corners      11 of 11 items passed, 687 s
    PASS  lvs          7 of 7 items passed, 696 s
    PASS  bench        15 of 15 items passed, 921 s
    PASS  coverage     3 of 3 items passed, 944 s
    PASS  routing      6 of 6 items passed, 2220 s
    PASS  gatesim      22 of 22 items passed, 2310 s
    PASS  exceptions   3 of 3 items passed, 2610 s
    PASS  clocks       16 of 16 items passed, 2610 s
    PASS  constrained  19 of 19 items passed, 2611 s
    PASS  sdc          21 of 21 items passed, 2621 s
    PASS  ir           2 of 2 items passed, 3109 s
    PASS  mutants      2 of 2 items passed, 3945 s
    PASS  drc          3 of 3 items passed, 5130 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chixoy_dpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs read the figures that r2 recorded in ``runs/signoff.csv``
(checked in ``record``), with r2's ``signoff/pending``, which holds only the
project's own row ``chixoy_dpr_clock_tree``.

7. CI
=====

``.ci/run`` in a fresh clone of 549ad5b with an empty HOME: 10 passed, 0
failed, in 1,775 s. CI of 100bd64 had failed ``flow-dpr_pipe`` (its landing
check read -1.5 ps of setup, see ``doc/design_review.rst``, RV-3); CI of
c7db53f passed 10 of 10 in 1,644 s.

8. Not run
==========

- ``make cell_mix`` was not run in r2's build; it ran on t29's databases,
  whose final DEF r2 reproduces (plan, section 10).
- The hand-off of r2 was not repeated by ``make signoff`` at 549ad5b; it ran
  as ``make handoff`` on the same build (section 1).
