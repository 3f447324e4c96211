.. ============================================================================
.. release_1.1.rst   Release 1.1: build r5 of commit d285274
.. ============================================================================

=============================================
Release 1.1: build r5, commit d285274
=============================================

1. Build
========

Build r5 is one ``make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r5``
in a fresh clone of commit d285274 with an empty ``build/``, started
2026-12-25 16:38 UTC. Its final DEFs equal those of the scratch runs p20
(the partition, as in build r4) and t56 (the top) byte for byte. Both
levels give SIGNOFF PASS. ``make signoff`` itself ends with 6 parts passed
and 1 failed: the top's own checks fail on the clock tree and the placed
cells, as listed in section 4. ``signoff run --release`` then gave
SIGNOFF PASS on both levels of r5 (section 6), so release 1.1 is commit
d285274. The record of its figures, ``runs/signoff.csv``, written by
``make signoff`` in the clone, is committed after it.

The parts of r5 took the following times (``build/signoff_parts/results``).

====================  ========  ==========================================
Part                  Time, s   Verdict
====================  ========  ==========================================
build-dpr_pipe        285       pass
build-chixoy_dpr      386       pass
run-dpr_pipe          2177      SIGNOFF PASS, 28 passed
run-chixoy_dpr        4062      SIGNOFF PASS, 29 passed
checks-dpr_pipe       140       pass
checks-chixoy_dpr     545       FAIL: clock_tree, cell_count
handoff               302       pass
====================  ========  ==========================================

2. Sign-off of the partition
============================

``signoff run signoff/dpr_pipe.toml -j 4 --record`` on r5, as printed (the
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
232.2) pass. The partition is the one of build r4.

3. Sign-off of the top
======================

``signoff run signoff/chixoy_dpr.toml -j 4 --record`` on r5, as printed::

    PASS  slack        36 of 36 items passed, 611 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  ir           2 of 2 items passed, 2674 s
    PASS  mutants      2 of 2 items passed, 3244 s
    PASS  drc          3 of 3 items passed, 4057 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chixoy_dpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (lock, size, structure, placement, crossings,
design, grid, equiv, macros, lvs, parasitics, electrical, corners, rtl,
coverage, bench, clocks, exceptions, constrained, sdc, gatesim, routing).
Worst slack by mode and corner::

    setup/func/SS      17.3 ps  phv2_valid to u_phv2_pin.main_data[498]
    hold/func/SS       24.2 ps  phv2_data[231] to u_phv2_pin.skid_data[285]
    setup/func/TT     107.0 ps  phv3_valid to u_phv3_pin.skid_data[193]
    hold/func/TT       16.1 ps  u_phv1_inner.main_data[272] to u_phv1_inner.skid_data[178] (SI)
    setup/func/FF     148.6 ps  phv3_valid to u_phv3_pin.skid_data[193]
    hold/func/FF        5.3 ps  phv0_data[94] to u_phv0_pin.skid_data[148]
    setup/shift/SS    561.6 ps  rst_n to u_core_reset_sync.first_stage
    hold/shift/*       as func

Static drop: VDD 1.90% at ``u_pipe3``, VSS 1.87% at ``u_pipe2`` (the
top's share is 2.0%; release 1.0 read 1.90% and 1.88%). Goals: cell area
8,618.9 um2 (at most 10,150.6) and power 961.03 mW (at most 961.7) pass.
The partitions take 927.52 mW (4 x 231.881) and the top's own cells 33.51
mW, read from ``power/instances.tsv`` by the instance-name classes of
``runs/chixoy_dpr/t50_t56_power.rst`` (which put the repairs' remapped
gates with the design repair buffers, unlike the cell mix)::

    setup repair buffers    11,311 cells    6.04 mW
    port buffers             4,086 cells    4.10 mW
    remap, slew and wire      1,972 cells    0.45 mW
    hold buffers             5,172 cells    1.42 mW
    clock tree and delay       696 cells    5.84 mW
    flops and latches       13,995 cells   13.41 mW
    other logic             21,559 cells    2.22 mW
    channel repeaters          290 cells    0.03 mW

Against r4 (963.75 mW) the top's own cells draw 2.72 mW less: 1.47 mW
from the port buffers standing 12 um inside the die edge (run t50), and
1.24 mW from the ECO's power recovery (run t56).

4. Checks of both levels
========================

The partition's own checks pass. The top's own checks on r5::

    PASS utilization, outline, channels, slvt_share (12.54%, 7,410 cells), floorplan_targets
    PASS clock_slew (59.1 ps at SS, limit 60 ps), reset_x, scan_flush
    PASS flat_timing in all four placements: setup +14.59 ps and hold +17.40 ps at SS (func),
         hold +6.45 ps (func) and +3.01 ps (shift) at FF; read slack at least 354.1 ps at SS
         and 384.8 ps at FF, equal in all four
    PASS budget_check in both modes (PHV data 441.2 of 487 ps, PHV control 267.6 of 332 ps,
         reset 154.5 of 170 ps)
    FAIL clock_tree: core_clk at SS skew 44.2 ps over 30 ps; insertion 516.1 ps over 470 ps;
         254.4 to 256.4 ps at the partition pins over 250 ps; boundary skew 12.1 to 55.5 ps
         over 15 ps; axi_clk insertion 492.6 ps over 470 ps
    FAIL cell_count: the top places 59081 cells, over 58000

Both failures stand in ``signoff/pending``. The hand-off passed: 18 files,
manifest ``runs/handoff_r5_manifest.rst`` (generated by
``flow/lib/handoff.py``).

5. Targets of release 1.1
=========================

Cells per class at the top (``make cell_mix LEVEL=chixoy_dpr``), r2, r4
and r5:

====================================  ======  ======  ======
Class                                 r2      r4      r5
====================================  ======  ======  ======
Registers                             13,947  13,947  13,947
Clock gates and scan lockups          64      64      64
Logic                                 23,410  23,278  23,286
Port buffers and channel repeaters    3,271   4,376   4,376
Clock tree and delay buffers          666     696     696
Design repair buffers                 12,884  229     229
Setup repair buffers                  8,271   11,444  11,311
Hold buffers                          14,295  5,162   5,172
Total                                 76,808  59,196  59,081
====================================  ======  ======  ======

The partition's classes are those of r4 (67,163 cells; 68,838 in r2).

======================================  ====================  ==========  =============================  ====
Item                                    1.0 (r2)              Target      r5                             Met
======================================  ====================  ==========  =============================  ====
Top cells placed                        76,808                58,000      59,081                         no
Subsystem cells placed                  352,160               335,000     327,733                        yes
Cell area, partition / top (um2)        10,622.9 / 10,150.7   below 1.0   10,486.6 / 8,618.9             yes
Power, partition / top (mW)             232.25 / 961.8        below 1.0   231.88 / 961.03                yes
Setup at SS, every level, and flat      +1.2 (partition)      +5 ps       +21.0 / +17.3 / +14.59         yes
Hold at FF, every level, and flat       +5.5 (top)            +5 ps       +8.7 / +5.3 / +6.45 and +3.01  no
IR drop, top VDD / VSS                  1.90% / 1.88%         no worse    1.90% / 1.87%                  yes
SLVT share, partition / top             6.5% / 14.5%          no worse    6.7% / 12.5%                   no
Clock slew at SS, partition / top       50.6 / 54.4 ps        no worse    52.0 / 59.1 ps                 no
Budgets, flat read slack, die area      as in README          no worse    all within; 354.1 ps           yes
======================================  ====================  ==========  =============================  ====

The flat hold of +3.01 ps is in shift mode at FF, from the AXI input
``s_axi_wdata[3]`` to ``u_axi_slave.w_data[3]``; in functional mode flat
hold at FF reads +6.45 ps.

6. Release runs
===============

``signoff run signoff/NAME.toml --release -j 4 --out DIR`` on each level of
r5, in its clone with the figures that ``make signoff`` had recorded, one
level after the other (2026-12-25 18:38 to 20:24 UTC), as printed::

    dpr_pipe
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    chixoy_dpr
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chixoy_dpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff lock`` on the landing passes (0 of 11 locked files missing or
changed). CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed
10 of 10 at d285274 (1647 s) and at 9d5138d (1343 s).

7. Earlier candidates
=====================

Build r4 (commit b5f9878, 2026-12-25 10:58 UTC) gave SIGNOFF PASS for the
partition, the same layout as r5's, and SIGNOFF FAIL for the top, on its
static drop (VSS 2.64% at a port buffer of ``phv3_data[187]`` in the top
row) and on the power goal (963.75 mW). Its hand-off failed only because
the sign-off record had changed ``runs/signoff.csv`` in the clone, which
d9221fb mended. Its record is in the history of this file. Build r3
(fedfb86) was stopped after the partition's sign-off, since the scratch
copy of its top (t41) failed the clock-tree slew check at 60.7 ps.
