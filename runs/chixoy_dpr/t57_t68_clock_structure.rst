.. ============================================================================
.. t57_t68_clock_structure.rst   Top clock structure, runs t57 to t68
.. ============================================================================

================================================
Runs t57 to t68: the top's clock structure
================================================

1. Cause
========

Build r5 (release 1.1, commit d285274) failed the top's own clock check on
every item but the AXI skew. Its flat breakdown (``make LEVEL=chixoy_dpr
clock_breakdown`` on r5's final files) gives the cause, stage by stage:

- The partition branch carried a 40 ps delay buffer (129.7 ps after the
  entry repeater's 89.6 ps) that brought the pins to the spine's trees,
  so the pins read 254.2 to 255.3 ps.
- The spine's gated branches ran from the root through a three-level tree
  of BUFx4 to the gates, three balance buffers of 26 to 37 ps each, the
  ICGx1 gate and a three-level tree of 536 or 567 registers: 514 ps at the
  latest register of ``u_bo0_inner``.
- The tree builder made one tree wait 39 ps for hold (CTS-0957), and the
  balance then brought every branch to that latest one.
- The placement estimate read the trunk 14 ps late and the trees 22 ps
  early against the routed wires (pins 269 ps at the tree stage and 255 ps
  routed; spine mean 467.8 and 489.6 ps), so the boundary pairs ended up to
  55 ps apart.

2. Structure
============

Plan section 4.1 gives the structure that these runs arrived at. The
following list gives the step of each run. Every run started from r5's
placement (a copy of its build folder) and ran ``make LEVEL=chixoy_dpr
PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_tNN`` up to the
stage named in ``runs/runs.csv``, from the working tree of the commit that
records them.

- t57: taps of equal depth (all spine sinks on the arms) and one station
  tree per partition behind its pin buffer. The spine's gated branches
  read 451 to 519 ps at the tree stage against a target of 444 ps, so the
  balance delayed the pins to 862 ps. Not kept.
- t58: spine taps on the root, stations on the arm with one tree each. The
  stations read 460 to 544 ps against 462 ps, since one tree reached both
  station gates, up to 130 um apart. Not kept.
- t59: a feed of its own for each station gate, with repeaters every
  60 um. Routed: top skew 41.1 ps, pins up to 261.3 ps, since the arms
  drove the feeds.
- t60: BUFx24 arms, feeds every 100 um, stations balanced to their own
  partition. Routed: skew 36.8 ps, pins up to 260.7 ps.
- t61: the stations behind the pin buffers and the spine taps beside the
  root, so that every net of the trunk drives buffers only. The north
  spine branch then read 507 ps against 451 ps at the tree stage.
- t62: the spine taps at the centres of their sinks again, ICGx4 gates.
  Routed: pins 231.2 to 242.4 ps, top registers 418.7 to 468.7 ps, but
  the east partitions' station registers read 24 to 38 ps earlier than
  estimated.
- t63: the ECO stage balances again on the extracted wires; BUFx2 and
  BUFx4 measured 24.9 and 27.2 ps, so one delay cell is kept.
- t64: the routed balance in the ECO, taken to the end and checked.
- t65: a second root for the spine taps, a repeater on any gate's wire to
  its tree over 40 um, and each branch's last cell sized to its target.
- t66: t65 without the sizing.
- t67: t66 with the roots' and arms' nets at twice the width and spacing.
  The north arm's input slewed as before (64.7 ps at SS), flat setup fell
  to +5.08 ps and the top placed 61,934 cells. Not kept.
- t68: t66 with the ECO's hold repair reading the shift constraints too
  (the change of run t76, ``runs/chixoy_dpr/t75_shift_hold.rst``). The ECO
  ended at -4.0 ps of hold, and the flat timing read -3.89 ps at FF in both
  modes, so that change was taken out again. On t66 without it the flat
  hold in shift mode reads +7.42 ps at FF.

The flow as committed is that of t66. Its layout was made again from the
committed files, with the same figures at every stage.

3. Results
==========

The following table compares r5 with the runs taken to the end, as the
top's own checks read their final files (``make -k LEVEL=chixoy_dpr
clock_tree clock_slew unshared_clock flat_timing cell_count`` with
``FINAL_DEF``, ``FINAL_NETLIST`` and ``FINAL_SPEF`` set to the run's
folder). Times are late arrivals in ps at SS unless marked. Limits are
those of plan section 4.1.

===================================  ======  ===========  ===========  ===========  ===========  ===========
Item                                 Limit   r5           t64          t65          t66          t67
===================================  ======  ===========  ===========  ===========  ===========  ===========
``core_clk`` skew, SS                30      44.2         29.5         35.9         33.1         33.7
``core_clk`` skew, FF                30      22.5         37.5         30.1         35.3         35.8
Insertion to top registers, max      470     516.1        458.7        461.3        457.4        458.8
Insertion to partition pins, max     250     256.4        241.3        238.3        237.8        237.8
Boundary skew against the partition  15      12.1/55.5    -9.5/15.4    -17.0/22.2   -10.9/18.2   -9.4/21.6
``axi_clk`` insertion, max           470     492.6        434.8        434.1        437.4        435.2
Unshared clock path, worst side, SS  250     426.5        pass         220.7        226.2        pass
Clock-tree slew, SS / TT             60      59.1/n/r     79.7/74.0    66.6/61.2    64.7/60.5    64.7/60.2
Flat setup, func, SS                 10      +14.59       +13.77       +14.59       +14.59       +5.08
Flat hold, func / shift, FF          5       +6.45/+3.01  +7.45/+7.45  +6.05/+6.05  +7.42/+7.42  +6.58/+6.58
Top cells placed                     58,000  59,081       58,364       60,273       60,360       61,934
===================================  ======  ===========  ===========  ===========  ===========  ===========

pass: the check passed and its figures were not kept.

4. What stays open
==================

No run passes the top's clock check. The remaining misses have three
causes, each a finding of plan section 4.1's review (``doc/design_review.rst``,
section 8):

- A delay cell moves a branch by 25 to 28 ps, so branches end up to about
  14 ps from their target, and two of them up to 28 ps apart (CR-5, CR-6).
- Two station branches, the burst inner stations of u_pipe1 and u_pipe3,
  stay 13 to 18 ps after their partitions' registers, and no delay can
  mend a late station (CR-2).
- The roots' wires slew over 60 ps at the arm inputs (CR-12).

No sign-off run was made on these layouts, and their power and IR drop were
not read.
