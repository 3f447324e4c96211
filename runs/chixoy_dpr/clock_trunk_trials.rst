.. ============================================================================
.. clock_trunk_trials.rst   Top clock trunk trials c01 to c03
.. ============================================================================

=====================================================
Runs c01 to c03: the top's clock trunk and boundary
=====================================================

1. Cause
========

On layout t25 the top's own check failed on core_clk skew 42.0 ps and
insertion delay 486.0 ps at SS, against the plan's flat 30 and 350 ps. The
breakdown of t25 (``make LEVEL=chixoy_dpr clock_breakdown``, flat timing of
both levels at SS, late arrivals) is given in the following table.

=====================================================  ====================
Item                                                   Run t25
=====================================================  ====================
``clk`` port to the end of the west channel            58.2 ps
End of the channel to the partition clock pins         180.1 to 180.8 ps
Of which the partition balance delay buffer            41.1 ps
Partition's own insertion delay, flat                  207.6 to 223.6 ps,
                                                       mean 214.6 ps
Top registers, ``core_clk``                            444.0 to 486.0 ps
Top registers, ``axi_clk``                             461.6 to 466.7 ps
Boundary register pairs, skew                          -25.8 to +34.8 ps
Boundary pairs, unshared clock path of both sides      up to 767.6 ps
Boundary pairs, derate cost                            up to 56.8 ps
=====================================================  ====================

The spine's root and the partition branch part at the end of the west
channel, so a station register and the partition register that it talks to
share only the first 58 ps. Each side then has about 380 ps of clock path of
its own, and the 5% derates, late at the launch and early at the capture,
take 55 to 57 ps of each boundary path in the flat timing. The partition's
own tree is about 215 ps of that on each side and cannot be shortened at the
top. The top's registers stand behind deep trees (the root's tree, a clock
gate and a four-level tree below it), and the partition branch got one delay
buffer to meet them. The per-level limits derived from this are in the
plan, section 4.1.

2. Trials
=========

Each trial ran in a scratch folder of its own, from a copy of the commit's
files taken with ``git archive`` into ``build/chixoy_dpr_cNN/src`` (so that
the checkout could change while it ran), with ``build`` in that copy linked
to the checkout's and ``build/chixoy_dpr_cNN/partition`` linked to
``../chixoy_dpr/partition``. The command, from the copy, was::

    make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 \
        BUILD_DIR=$PWD/build/chixoy_dpr_cNN route

c01 ran from synthesis, since its setting is read by every stage. c02 and
c03 started from the placement of t25, whose databases and stamps were
copied in. Their floorplan stage ran again, because the breakdown script
counts among the level's floorplan inputs, and wrote the same database, so
make went on at the clock tree. Each
route was judged by ``make LEVEL=chixoy_dpr BUILD_DIR=... BREAKDOWN_STAGE=route
clock_breakdown``, which writes the stage's netlist and extracted parasitics
first, and by ``make -k LEVEL=chixoy_dpr flat_timing`` with ``FINAL_NETLIST``
and ``FINAL_SPEF`` set to those files. The double-width trunk of run t18 was
the first attempt on the trunk and is not repeated.

- c01, root drive (commit 00d4ffb and ``clock_channel_repeater`` set to
  ``BUFx24_ASAP7_75t_L``). The entry net's 16.8 ps of wire and the slow slew
  into the two root buffers suggested a stronger channel driver. The BUFx24
  repeaters made the entry 12.5 ps later (70.7 ps), every register later by
  about as much, and the route-stage setup worse. Not kept.
- c02, boundary stations on their partition's half branch (commit 00d4ffb and
  the clock script of 67ac155 with the stations found by following buffers
  and inverters from the partition pins). It found only the registers
  wired to the pins without logic between (two clock gates and 81 registers
  a partition) and left the handshake registers behind logic
  (``skid_valid``, ``ready_q``, ``rsp_valid_q``, ``up_q``) on the root.
- c03, the same change with the stations found as the registers in the
  fan-in of the partition's inputs and the fan-out of its outputs (commit
  67ac155: two clock gates and 86 registers a partition). Taken through the
  ECO and final stages and the views.

3. Results
==========

The following table compares the routed layouts before their ECO, with t25's
own route stage as the reference. Times are in ps at SS unless marked.

============================================  =========  =========  =========  =========
Item                                          t25        c01        c02        c03
============================================  =========  =========  =========  =========
``clk`` port to end of west channel           58.2       70.7       58.1       58.9
Port to partition pins, late                  239.1      249.2      217.2      219.2
Top ``core_clk`` registers, min               444.0      452.9      416.5      419.8
Top ``core_clk`` registers, max               486.0      492.5      486.3      479.1
Top ``core_clk`` skew                         42.0       39.6       69.9       59.3
Top ``axi_clk`` registers, max                466.7      478.9      465.2      441.9
Boundary skew, min / max                      -25.7/34.8 -27.0/23.6 -22.0/40.8 -19.6/28.7
Boundary unshared path, both sides, max       767.6      760.6      734.3      485.7
Boundary derate cost, max                     56.8       56.0       54.2       39.1
Boundary skew and derate cost, max            79.8       80.7       58.4       55.3
Flow setup WNS at route                       -14.6      -42.7      -0.0       -2.1
Flow hold WNS at route                        7.5        3.8        3.2        0.6
Flat setup WNS, func, SS                      -18.2      -44.9      -3.2       -11.6
Flat hold WNS, func, SS / FF                  18.9/7.5   27.9/3.8   7.0/3.2    11.3/0.6
Cells at route                                77,064     78,541     90,464     82,914
============================================  =========  =========  =========  =========

c03 after its ECO and final stages is compared with the final layout of t25
in the following table (``make LEVEL=chixoy_dpr clock_tree`` and
``flat_timing`` with ``FINAL_NETLIST`` and ``FINAL_SPEF`` set to the scratch
folder's final files).

============================================  ================  ================
Item                                          t25               c03
============================================  ================  ================
Flow setup / hold WNS after the ECO           +3.7 / +10.4      +11.4 / +9.2
Flow setup / hold WNS, final extraction       +3.7 / +10.4      +13.1 / +0.6
Flat setup WNS, func, SS                      +3.69             +15.60
Flat hold WNS, func, SS / FF                  +28.80 / +10.37   +17.49 / +2.54
Flat hold WNS, shift, FF                      +10.37            +0.75
Check: skew SS / FF                           42.0 / 20.1       59.4 / 31.4
Check: insertion to partition pins            239.5             219.7
Check: insertion to top registers             486.0             479.2
Check: boundary skew against the partition    2.6 to 39.9       -5.8 to 34.2
Cells / cell area                             77,688 / 10,234   87,890 / 11,139
============================================  ================  ================

On the final layouts c03 cut the derate on the boundary paths by 17.7 ps
(56.8 to 39.1 ps) and the skew and derate cost of the worst boundary pair by
24.1 ps (79.9 to 55.8 ps), and the flat setup margin rose from +3.7 to
+15.6 ps. It also cost 10,202 cells, all of them hold buffers (26,491
against 16,215 in t25), and raised the top's skew to 59.4 ps. The cause is the balance at the clock-tree stage,
which works on placement estimates with the clock wire of M5: after routing,
the partition branches and the stations on them arrive about 20 to 25 ps
earlier than estimated, against about 10 ps later for the spine's trees
(t25 showed the same, with the partition pins at 263 ps estimated and 239 ps
extracted). The pin stations and skid registers on the core root then
arrive 10 to 35 ps later than the inner stations that they exchange data
with, and the hold repair paid for that.

Sign-off's timing groups ran on c03's final layout, from a copy of commit
67ac155 in which ``build/chixoy_dpr`` links to the scratch folder::

    signoff run signoff/chixoy_dpr.toml --only parasitics,slack,clocks -j 4 \
        --out build/chixoy_dpr_c03/signoff_timing

All three passed (SIGNOFF PARTIAL), with the partition timed by its Liberty
views. The lines of the run are the following.

::

    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  clocks       13 of 13 items passed, 1719 s
    figures: period_ns=0.709 setup_slack_ns=0.022157 hold_slack_ns=0.009076

Setup slack is +22.2 ps against +7.0 ps on t25, and hold slack +9.1 ps at FF
against +10.4 ps. The registers on port paths lie within 24.5 ps of the mean
clock arrival, against sign-off's 30 ps.

4. The check on a bad input
===========================

With every other limit raised, the pin limit alone set below the measured
figure makes the top's check fail:

::

    $ make LEVEL=chixoy_dpr clock_tree.SS.func CLOCK_PIN_LATENCY_MAX_PS_chixoy_dpr=200 \
          CLOCK_SKEW_MAX_PS_chixoy_dpr=50 CLOCK_LATENCY_MAX_PS_chixoy_dpr=500 \
          CLOCK_BOUNDARY_SKEW_MAX_PS_chixoy_dpr=50
    FAIL clock_tree: core_clk at SS: insertion delay to u_pipe0/clk 239.5 ps over 200 ps; ...

With the pin limit back at 250 ps the same command passes. A missing
partition insertion file fails with ``FAIL clock_tree: missing file``, and
the partition level (``make LEVEL=dpr_pipe clock_tree``) passes at 232.2 ps
and 15.6 ps of skew.

5. Decision and what was not run
================================

c03's structure is kept in the scripts (commit 67ac155), since it is the
only change that brings the boundary paths near the plan's limit, and its
sign-off timing passes with more setup margin than t25. The hand-off stays
on t25 until the balance at the clock-tree stage follows the extracted trunk
(which should give back most of the 10,276 hold buffers and the top's skew)
and the whole sign-off has run on such a layout. Not run on c01 to c03:
sign-off's power and IR-drop checks (the top's VSS drop on t25 is 1.98%
against 2.0%, and c03 has 8.8% more cell area), electrical, DRC, LVS,
equivalence and the benches. c01 and c02 did not go past routing. The top's
own check fails on c03 as on t25, on skew (59.4 ps), insertion (479.2 ps)
and boundary skew (34.2 ps).
