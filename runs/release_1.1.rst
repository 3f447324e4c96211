.. ============================================================================
.. release_1.1.rst   Release 1.1: candidate build r4 and what it missed
.. ============================================================================

=============================================
Release 1.1: candidate build r4, commit b5f9878
=============================================

1. Build
========

Build r4 is one ``make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r4``
in a fresh clone of commit b5f9878 with an empty ``build/``, started
2026-12-25 10:58 UTC. Its final DEFs equal those of the scratch runs p20
and t49 byte for byte. Release 1.1 is not made: the top's whole sign-off
fails on its static drop and on the power goal of release 1.1, and r4 misses
the targets listed in section 5. Release 1.0 (commit 549ad5b, build r2)
stays the release.

An earlier candidate, r3 at fedfb86, was stopped after the partition's
sign-off (SIGNOFF PASS, the same partition as r4), because the scratch
copy of its top (t41) failed the project's clock-tree slew check at 60.7 ps.

The parts of r4 took the following times (``build/signoff_parts/results``).

====================  ========  ==========================================
Part                  Time, s   Verdict
====================  ========  ==========================================
build-dpr_pipe        314       pass
build-chixoy_dpr      398       pass
run-dpr_pipe          2628      SIGNOFF PASS, 28 passed
run-chixoy_dpr        5213      SIGNOFF FAIL: ir, goals (27 passed)
checks-dpr_pipe       174       pass
checks-chixoy_dpr     844       FAIL: clock_tree, cell_count
handoff               386       FAIL: the record had changed runs/signoff.csv
====================  ========  ==========================================

2. Sign-off of the partition
============================

``signoff run signoff/dpr_pipe.toml -j 4 --record`` on r4, as printed (the
last lines)::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``timing/MODE/CORNER/*.rpt``)::

    setup/func/SS      21.0 ps  u_walker.u_walk.stage_length[4][104] to u_walker.u_stream_plan.sum_total[38]
    hold/func/SS       23.4 ps  phv_tag[2] to u_datapath.u_phv_input.in_tag[2]
    setup/func/TT      65.1 ps  rst_n to phv_ready
    hold/func/TT       16.3 ps  phv_tag[2] to u_datapath.u_phv_input.in_tag[2]
    setup/func/FF      75.4 ps  rst_n to phv_ready
    hold/func/FF        8.7 ps  u_walker.u_fetch.graph_wdata[7] to u_walker.g_graph[0].u_graph.u_ram
    setup/shift/SS   3613.6 ps  u_walker.u_walk.stage_length[4][28] to scan_out[0]
    hold/shift/*       as func

The worst hold at FF ends at a graph SRAM, whose view is typical only, so
it is an estimate. Static drop: VDD 0.60%, VSS 0.52% (limit 1.0%). Goals:
cell area 10,486.6 um2 (at most 10,622.8) and power 231.88 mW (at most
232.2) pass.

3. Sign-off of the top
======================

``signoff run signoff/chixoy_dpr.toml -j 4 --record`` on r4, as printed::

    PASS  slack        36 of 36 items passed, 850 s
    PASS  power        4 of 4 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 4058 s
    FAIL  ir           1 of 2 items passed, 4182 s
            fail drop/VSS: 2.6409 % (at most 2), 18.5 mV at port_phv3_data_187_29666 (183.006, 407.7)
    PASS  drc          3 of 3 items passed, 5045 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 963.75 (at most 961.7)
    SIGNOFF FAIL chixoy_dpr (not signed off): 27 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (lock, size, placement, structure, design,
crossings, equiv, grid, macros, coverage, rtl, lvs, parasitics, electrical,
corners, bench, routing, gatesim, exceptions, clocks, constrained, sdc).
Worst slack by mode and corner::

    setup/func/SS      18.7 ps  phv2_valid to u_phv2_pin.main_data[473]
    hold/func/SS       17.6 ps  u_cfg_bridge.rsp_rdata_q[27] to u_phv2_inner.skid_data[389]
    setup/func/TT     108.9 ps  phv2_valid to u_phv2_pin.skid_data[129]
    hold/func/TT       13.1 ps  phv0_data[94] to u_phv0_pin.main_data[148]
    setup/func/FF     153.7 ps  phv2_valid to u_phv2_pin.skid_data[129]
    hold/func/FF        3.2 ps  phv1_data[31] to u_phv1_pin.skid_data[85]
    setup/shift/SS    562.1 ps  rst_n to u_core_reset_sync.first_stage
    hold/shift/*       as func

Static drop: VDD 1.90%, VSS 2.64% (the top's share is 2.0%). The VSS peak
sits at a port buffer of ``phv3_data[187]`` in the top row, which the route
stage puts back beside its pin; release 1.0 read 1.88%. Power 963.75 mW
against 961.8 mW in release 1.0: the partitions take 927.5 mW (4 x 231.88
mW) and the top's own cells 36.2 mW, read from ``power/instances.tsv``::

    clock tree and delay      696 cells    5.84 mW
    flops and clock gates   14,011 cells   13.43 mW
    logic                   23,568 cells    2.53 mW
    port buffers             4,086 cells    4.74 mW
    setup repair buffers    11,444 cells    8.00 mW
    hold buffers             5,162 cells    1.45 mW
    design repair buffers      229 cells    0.24 mW

Release 1.0 gives 32.8 mW for the top's own cells (961.8 less 4 x 232.25);
its breakdown by class was not read, so where the 3.4 mW more come from is
not shown.

4. Checks of both levels
========================

The partition's own checks pass. The top's checks on the same layout
(scratch run t49, equal to r4) gave: clock-tree slew 59.0 ps at SS (limit
60 ps; release 1.0 54.4 ps), flat timing passes in all four placements
(setup +14.59 ps and hold +16.14 ps at SS, hold +3.88 ps at FF) with read
slack 354.1 to 407.0 ps at SS and at least 384.8 ps at FF, equal in all
four, ``budget_check`` passes in both modes, SLVT share 19.6% (at most 28%),
and ``cell_count`` and ``clock_tree`` fail. r4's own checks gave the same
verdicts: ``clock_tree`` (skew 45.9 ps, insertion 517.7 ps, 255.5 ps at
the partition pins, boundary skew 11.6 to 56.8 ps at SS) and ``cell_count``
(59,196 cells over 58,000) fail, every other check passes.

The hand-off step failed because ``signoff run --record`` had written
``runs/signoff.csv`` in the clone before it, so the checkout read as
``b5f9878-dirty`` against the ``b5f9878`` that the hand-off SDC files
name::

    FAIL handoff: dpr_pipe: dpr_pipe.func.sdc was not written at commit b5f9878-dirty

The read-back of every hand-off SDC had passed (port paths within 4.4 ps).
The hand-off scripts now leave the sign-off record out when they decide
whether the checkout has changed. With the record set back in r4's clone,
``make handoff HANDOFF_RUN=r4`` at b5f9878 on r4's build passed: 18 files,
manifest ``runs/handoff_r4_manifest.rst`` (generated by
``flow/lib/handoff.py``).

5. Targets of release 1.1
=========================

The following table gives the targets against r2 and r4.

======================================  ==================  ==========  ======================  ====
Item                                    1.0 (r2)            Target      r4                      Met
======================================  ==================  ==========  ======================  ====
Top cells placed                        76,808              58,000      59,196                  no
Subsystem cells placed                  352,160             335,000     327,848                 yes
Cell area, partition / top (um2)        10,622.9 / 10,150.7 below 1.0   10,486.6 / 8,774.5      yes
Power, partition / top (mW)             232.25 / 961.8      below 1.0   231.88 / 963.75         no
Setup at SS, every level, and flat      +1.2 (partition)    +5 ps       +21.0 / +18.7 / +14.59  yes
Hold at FF, every level, and flat       +5.5 (top)          +5 ps       +8.7 / +3.2 / +3.88     no
IR drop, top                            1.90% / 1.88%       no worse    1.90% / 2.64%           no
SLVT share, partition / top             6.5% / 14.5%        no worse    6.7% / 19.6%            no
Clock slew at SS, partition / top       50.6 / 54.4 ps      no worse    52.0 / 59.0 ps          no
Budgets, flat read slack, die area      as in README        no worse    all within; 354.1 ps    yes
======================================  ==================  ==========  ======================  ====

6. Not run
==========

``signoff run --release`` was not run on either level, since the top's
sign-off fails. The figures that r4 recorded in its clone's
``runs/signoff.csv`` are not committed: the committed file keeps release
1.0's figures until a release 1.1 is signed off.
