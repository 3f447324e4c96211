.. ============================================================================
.. t57_t88_clock_structure.rst   Top clock structure, runs t57 to t68
.. ============================================================================

================================================
Runs t57 to t88: the top's clock structure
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

- t69: each station gate fed from the pin buffer over repeaters only, with
  no buffer of its own beside it; the south arm on a root of its own; the
  last cell of each branch sized to its target at the tree stage; and in
  the ECO, after the balance, the changed nets routed and extracted and the
  sizes trimmed on them. The top's clock check passed at SS and FF for the
  first time, with 57,563 cells; one pin of the tree of u_pipe2's station
  registers slewed 61.9 ps at SS.
- t80 and t81: a bound of 50 and 70 um on the distance between the trees'
  cells. The slew passed on t80 (53.3 ps at SS), but some gated trees grew
  a level, and a burst pin station ended 28 ps late on t80 and a burst
  inner station 47 ps late at the tree stage of t81. Not kept.
- From t82 the flow reads the routed wires as sign-off does, with the
  margins of release 1.2 (the flow's agreement with sign-off,
  ``runs/chixoy_dpr/t70_t74_agreement.rst``; setup repair at 10 ps and the
  ECO's passes at 12 ps, hold at 9.5 ps).
- t82, t83 and t85: the station registers without a gate fed in groups at
  most 60, 100 and 120 um tall, against the 61.9 ps of t69. The added feeds
  loaded the pin buffers and the spine taps' root, and pins at the arms,
  the taps and the new feeds slewed 60.9 to 65.7 ps at SS; flat hold at FF
  fell to +2.00, -0.33 and +4.27 ps. Not kept.
- t84: t69's structure on the flow that reads the wires as sign-off does.
- t86: t84 made again from commit a08a5b5's files, with the same ECO
  layout. On CI's own build of that commit (its partitions built afresh,
  so the top's netlist and placement differ) the route stage stopped at
  its first global route with 10 gcells over capacity (GRT-0116), and on
  the same placement with that route accepting overflow the ECO stopped
  on a delay buffer that the trim had grown over a tap cell (DPL-0033).
  The first global route now accepts overflow, since the route after the
  repairs left none and detailed routing no DRC fault there, and a cell
  whose size the trim changes is legalized again; CI's build then passed
  its flow check. On that build the check of the placed scan chains
  (``make floorplan_targets``) also stopped on chain 10 after 631 flops,
  at a CKINVDCx16 that synthesis had taken for a heavily loaded logic
  inverter behind ``u_cfg_bridge.req_addr_q[0]``; the check now follows
  clock inverters too, and reads all 16 chains there within 0.05%.
- t87: targets 5.4 ps later, for the partitions' mean in flat timing
  (210.8 against 205.4 ps). Flat setup rose to +14.59 ps, but the skew
  read 31.1 ps and flat hold at FF +3.66 ps, on the PHV skid-to-main
  paths, whose station gates arrive later at FF in flat timing than the
  spine's skid gates. Not kept.
- t88: t86 with the two mends of CI's build.
- t89: t88 with a repeater on every leg of a tree buffer that has a leg
  over 60 um. The slew fell to 60.1 ps at one pin, but a station branch
  ended 28 ps late and the skew read 47.3 ps at SS. Not kept.

The flow as committed is that of t88.

3. Results
==========

The following table compares r5 with the runs that set the structure, as
the top's own checks read their final files (``make -k LEVEL=chixoy_dpr
clock_tree clock_slew unshared_clock flat_timing cell_count slvt_share``
with ``FINAL_DEF``, ``FINAL_NETLIST`` and ``FINAL_SPEF`` set to the run's
folder and ``CHECK_OUT`` to a folder of its own). Times are late arrivals in
ps at SS unless marked. Limits are those of plan section 4.1 and the
targets of release 1.2. All runs use r5's partition views.

===================================  ======  ===========  ===========  ===========  ===========
Item                                 Limit   r5           t66          t69          t88
===================================  ======  ===========  ===========  ===========  ===========
``core_clk`` skew, SS                30      44.2         33.1         27.8         28.0
``core_clk`` skew, FF                30      22.5         35.3         28.8         23.5
Insertion to top registers, max      470     516.1        457.4        442.1        451.7
Insertion to partition pins          250     254.4-256.4  229.8-237.8  225.4-227.6  229.0-232.3
Boundary skew against the partition  15      12.1/55.5    -10.9/18.2   -13.5/5.8    -14.0/5.9
``axi_clk`` insertion, max           470     492.6        437.4        432.4        434.4
Unshared clock path, worst side, SS  250     426.5        226.2        223.2        223.5
Clock-tree slew, SS / TT             60      59.1/n/r     64.7/60.5    61.9/56.6    64.3/59.1
Flat setup, func, SS                 10      +14.59       +14.59       +14.44       +8.98
Flat hold, func / shift, FF          5       +6.45/+3.01  +7.42/+7.42  +6.12/+6.12  +6.94/+6.94
Top cells placed                     58,000  59,081       60,360       57,563       58,143
SLVT share                           28%     12.5%        n/r          12.20%       11.82%
===================================  ======  ===========  ===========  ===========  ===========

n/r: not read on that layout. t88 passes ``clock_tree`` at SS and FF and
``unshared_clock`` at SS and FF, and fails ``clock_slew`` at SS (two pins)
and ``cell_count``.

The following table gives the breakdown by segment from the flat timing of
both levels at SS (``make LEVEL=chixoy_dpr clock_breakdown`` on the final
files of r5 and of t88).

===========================================  ==============  ==============
Segment (flat, SS, late arrivals)            r5              t88
===========================================  ==============  ==============
``clk`` port to the entry repeater's output  89.6            100.9
Entry to the partition clock pins            164.0-165.7     129.7-133.1
Port to the partition clock pins             253.6-255.3     230.6-234.0
Partition's own tree, mean / max             207.1 / 215.0   210.8 / 220.0
Top registers, ``core_clk``                  471.9-516.1     423.7-451.7
Top registers, ``axi_clk``                   490.8-492.6     432.4-434.4
Boundary pairs, skew                         -38.8 to +62.4  -15.4 to +25.3
Boundary pairs, unshared path of both sides  716.7-749.0     397.7-406.6
Boundary pairs, derate cost                  54.4            30.7
Boundary pairs, skew and derate cost         90.4            44.0
===========================================  ==============  ==============

The taps stand at the trunk's two depths: the spine taps behind the spine
root, and the stations behind the pin buffers. On t88 the pins read 230.6
to 234.0 ps, so the stations' feeds and trees take about 200 ps, as the
partitions' own trees take 210 ps.

4. What stays open
==================

- Clock-tree slew: two pins of the tree of u_pipe2's station registers
  without a gate, which lie up to 146 um apart, read 60.1 and 64.3 ps at
  SS (59.1 ps at TT). The attempts on it (t80 to t85, t89) moved the
  fault elsewhere or made a station late.
- Flat setup at SS is +8.98 ps on t88, on a north port path into a PHV
  pin station, against release 1.2's +10 ps. Its input delay counts from
  the flat reference register, near the mean of all registers, which the
  partitions' registers set about 5 ps after the spine's. Balancing to
  that mean (t87) cost skew and flat hold.
- The top places 58,143 cells against 58,000.
- The stations hang on the partition pin's net, whose load in flat timing
  differs from the partition's model, so the PHV skid-to-main hold paths
  read tighter flat than in the flow (t82, t87).
- Findings CR-1, CR-4 and CR-10 of the structure's review stay open
  (``doc/design_review.rst``, section 8).

No sign-off run was made on these layouts but one: ``signoff run --only
slack,electrical`` on t86 passed, with setup +10.91 ps at SS and hold
+7.95 ps at FF. Power and IR drop were not read.
