.. ============================================================================
.. r6_repairs.rst   Build r6: the port repairs, laid out and signed off
.. ============================================================================

==============================================
Build r6: the layouts of commit f022d40
==============================================

1. Build
========

Build r6 lays out the RTL of commits 5c0d158 (``bo_last`` gated with the
partition's reset, equal ``ERR_INJECT`` positions cancel) and f022d40 (the
AXI slave under a core reset) with the flow of the same commits. Both levels
were built from an empty ``build/`` in a clone of 637863d that held the
changed RTL, constraints and flow files of those commits as uncommitted
copies, with ``make LEVEL=dpr_pipe THREADS=8 views`` and then ``make
LEVEL=chixoy_dpr THREADS=8 views``. The clone was then checked out at
f022d40, and ``make views`` at both levels reported every layout stage's
inputs unchanged; only the two hand-off SDC stages, whose header names the
commit, ran again. The layouts are therefore those of f022d40. CI's own
build of f022d40 (``.ci/run`` in a fresh clone: 10 parts passed in 2,744 s)
read the same slack in every mode at both levels.

``make signoff THREADS=8 SIGNOFF_CORES=4 HANDOFF_RUN=r6`` then ran at f022d40.
The partition's whole run gave SIGNOFF PASS. The top's run failed its
gatesim check on one item, the new run ``test=reset_slave`` on the final
netlist from all ones, and was stopped: the bench let a scan shift in the
random phase of its mid-run random starts rewrite the graph memories, which
it then took as kept (commit 9eb49b2 holds the scan controls at 0 there).
At 9eb49b2, whose change is to the top's bench alone, the remaining parts
ran as ``make -k THREADS=8 SIGNOFF_CORES=4 HANDOFF_RUN=r6
signoff-run-chixoy_dpr signoff-checks-dpr_pipe signoff-checks-chixoy_dpr
signoff-handoff`` in the same clone. The hand-off part failed once, since
the hand-off SDC files named f022d40 where the manifest wants the current
commit; ``make views`` at both levels at 9eb49b2 wrote them again (their
stages alone ran) and ``make signoff-handoff HANDOFF_RUN=r6`` then passed.
The parts took the following times (``build/signoff_parts/results``).

====================  ========  =====  ==============================================
Part                  Time, s   At     Verdict
====================  ========  =====  ==============================================
build-dpr_pipe        1         f022d  pass (every stage's inputs unchanged)
build-chixoy_dpr      5         f022d  pass (every stage's inputs unchanged)
run-dpr_pipe          2745      f022d  SIGNOFF PASS, 28 passed
run-chixoy_dpr        5926      9eb49  SIGNOFF PASS, 29 passed
checks-dpr_pipe       207       9eb49  pass
checks-chixoy_dpr     1143      9eb49  FAIL: clock_tree, clock_slew, cell_count
handoff               564       9eb49  pass (18 files, runs/handoff_r6_manifest.rst)
====================  ========  =====  ==============================================

2. Sign-off of the partition
============================

``signoff run signoff/dpr_pipe.toml -j 4 --record`` on r6, as printed (the
last lines)::

    PASS  mutants      2 of 2 items passed, 2728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``timing/MODE/CORNER/*.rpt``)::

    setup/func/SS       9.1 ps  phv_data[120] to u_datapath.u_phv_input.in_data[120]
    setup/func/TT      55.7 ps  rst_n to phv_ready
    setup/func/FF      66.8 ps  rst_n to phv_ready
    hold/func/SS       23.8 ps  phv_hv[12] to u_datapath.u_phv_input.in_hv[12]
    hold/func/TT       15.8 ps  u_datapath.u_row_read.row[991] to u_datapath.u_row_read.row[994]
    hold/func/FF       10.3 ps  u_datapath.u_phv_input.in_data[50] to u_datapath.u_row_read.g_bank[7].u_ram.u_ram
    setup/shift/SS   3629.2 ps  scan_in[1] to u_walker.u_walk.stage_length[2][91]
    hold/shift/*       as func

The worst hold at FF ends at a bank SRAM, whose view is typical only, so it
is an estimate. Static drop: VDD 0.60%, VSS 0.52% (limit 1.0%). Goals: cell
area 10,535 um2 (at most 10,623) and power 231.82 mW (at most 232.2) pass.
Mutants: 30 of 30 and 20 of 20 caught. Coverage: 676 of 676 lines, 224 of
225 branches.

3. Sign-off of the top
======================

``signoff run signoff/chixoy_dpr.toml -j 4 --record`` on r6 at 9eb49b2, as
printed (the last lines)::

    PASS  mutants      2 of 2 items passed, 4426 s
    PASS  ir           2 of 2 items passed, 5047 s
    PASS  drc          3 of 3 items passed, 5915 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chixoy_dpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (lock, size, structure, placement, design, equiv,
rtl, crossings, grid, bench, lvs, parasitics, electrical, slack, corners,
macros, coverage, power, exceptions, clocks, constrained, sdc, routing,
gatesim). The bench's 12 runs pass on the RTL, and gatesim's 24 items on
both netlists from three random starts and from all ones. Worst slack by
mode and corner::

    setup/func/SS      13.8 ps  phv2_valid to u_phv2_pin.main_data[188]
    setup/func/TT     105.0 ps  phv2_valid to u_phv2_pin.main_data[106]
    setup/func/FF     148.1 ps  phv2_valid to u_phv2_pin.main_data[106]
    hold/func/SS       15.6 ps  phv2_data[427] to u_phv2_pin.skid_data[481]
    hold/func/TT       11.9 ps  phv1_data[87] to u_phv1_pin.skid_data[141]
    hold/func/FF        4.7 ps  phv1_data[502] to u_phv1_pin.skid_data[556]
    setup/shift/SS    546.1 ps  axi_aresetn to u_axi_reset_sync.first_stage
    hold/shift/*       as func

Static drop: VDD 1.90% at ``u_pipe3``, VSS 1.87% at ``u_pipe2`` (the top's
share is 2.0%). Goals: cell area 8,645.6 um2 (at most 10,151) and power
959.6 mW (at most 961.7) pass; each partition counts with the 231.8 mW of
its own run. Mutants: 28 of 30 caught, with the two survivors of
``runs/mutants.rst``, and 20 of 20 in control logic. Coverage: 835 of 835
lines, 299 of 300 branches. The hold at FF, +4.7 ps, is under the +5 ps goal
of release 1.1 (r5: +5.3 ps).

4. Checks of both levels
========================

The partition's own checks pass (``make -k LEVEL=dpr_pipe checks``):
utilization 55.91% at the start, SLVT share 1.65% (1,104 cells), clock tree
239.4 ps at most and skew 19.7 ps at SS (16.6 ps at FF), clock slew 53.8 ps
at most, scan flush and the placed scan chains.

The top's own checks on r6 (``make -k LEVEL=chixoy_dpr checks``)::

    PASS utilization, outline, channels, slvt_share (11.09%, 6,544 cells), floorplan_targets
    PASS reset_x, scan_flush
    PASS flat_timing in all four placements: setup +12.87 ps and hold +13.78 ps at SS (func),
         hold +2.81 ps at FF (func and shift); read slack at least 356.6 ps at SS and
         397.6 ps at FF, equal in all four
    PASS budget_check in both modes (PHV control 257.2 of 332 ps, PHV data 435.4 of 487,
         bo_valid and bo_last 318.0 of 329, reset 139.8 of 170)
    PASS unshared_clock (at most 229.5 ps at SS, limit 250 ps)
    FAIL clock_tree: core_clk at SS: skew 32.0 ps over 30 ps; boundary skew -16.8 to 8.6 ps
         against the blocks' registers, over 15 ps; at FF: skew 34.9 ps over 30 ps
    FAIL clock_slew: 1 clock-tree pin over the limit at SS, TT and FF in both modes
         (clock_trunk_north15713/A: 68.6, 65.7 and 65.0 ps against 60 ps)
    FAIL cell_count: the top places 58988 cells, over 58000

The three failures stand in ``signoff/pending``. The top's insertion delay
is 425.8 to 457.8 ps to its registers and 228.0 to 241.4 ps to the
partition pins at SS, and 434.9 ps on ``axi_clk``, all within their limits.

5. Against release 1.1 and run t88
==================================

Run t88 built the same top flow on r5's partition views; r6 builds the
partition afresh with its ECO's power recovery, and its clock arrives at the
partition's registers with a skew of 19.7 ps at SS where r5's had 15.5 ps.
The following table compares the items that moved, in ps unless marked.

=================================================  ===============  ===============  ===============
Item                                               r5               t88              r6
=================================================  ===============  ===============  ===============
Top skew at SS / FF                                44.2 / 22.5      28.0 / 23.5      32.0 / 34.9
Boundary skew at SS                                12.1 to 55.5     -14.0 to +5.9    -16.8 to +8.6
Clock-tree slew at SS                              59.1             64.3             68.6
Flat setup at SS (func)                            +14.59           +8.98            +12.87
Flat hold at FF (func / shift)                     +6.45 / +3.01    +6.94 / +6.94    +2.81 / +2.81
Top cells                                          59,081           58,143           58,988
Partition cells                                    67,163           (r5's)           66,951
Partition setup at SS, sign-off                    +21.0            (r5's)           +9.1
Partition SLVT share                               6.7%             (r5's)           1.65%
=================================================  ===============  ===============  ===============

6. Not run
==========

``signoff run --release`` was not run on r6 at either level, so r6 is not a
release. The figures that the two whole runs wrote to ``runs/signoff.csv`` in
the build's clone are the ones given above; the committed file keeps those
of release 1.1, against which a release run compares. The items of the clock structure that fail at the top stay open,
since this build carries port repairs only and changes no clock setting.
