.. ============================================================================
.. p06_signoff.rst   Sign-off groups on the routed layout of run p06
.. ============================================================================

=======================================
Sign-off of run p06: every group
=======================================

1. Runs
=======

Each group ran once on the final layout of run p06 (commit 3053a14), into a
folder of its own and with ``-j 4``, as listed in the following table.

=============  ===================================  =======  ========
Group          Output folder                        Verdict  Time
=============  ===================================  =======  ========
power, ir      ``build/so_pipe_ir``                 PASS     12 min
timing         ``build/so_pipe_timing``             PASS     18 min
logic          ``build/so_pipe_logic``              FAIL     5 min
structure      ``build/so_pipe_structure``          PASS     1 min
decks          ``build/so_pipe_decks``              PASS     10 min
gatesim        ``build/so_pipe_gatesim``            PASS     5 min
layout         ``build/so_pipe_layout``             PASS     11 min
=============  ===================================  =======  ========

The project's checks on the same layout passed: start utilization 55.76%,
floorplan targets, SLVT share 6.92%, clock tree (skew 15.6 ps at SS, 14.5 ps
at FF), clock-pin slew (48.7 ps at SS, 40.0 ps at TT, 37.8 ps at FF, in both
modes) and the scan flush of the four chains of 3,212 and 3,213 flops.

2. Timing
=========

Every check passed. The figures are listed in the following table.

=====================================  ============
Figure                                 Value
=====================================  ============
Setup slack, func, SS                  +38.9 ps
Hold slack, func, FF                   +12.2 ps
Setup slack, shift, SS                 +3,805 ps
Clock skew                             15.9 ps
Port skew                              7.9 ps
Clock-pin slew, TT                     29.1 ps
Timed endpoints                        55,422
=====================================  ============

3. Logic
========

Size, equivalence with the synthesized netlist, comparison with the RTL and
the clock-domain crossings passed. The RTL comparison rests on 20,000 random
cycles for 31 of its 41,759 points, the corrected-error counter among them.
The structure check failed on six inputs that no cell reads::

    FAIL  structure    5 of 6 items passed, 29 s
          fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": cfg_req_wdata[27], cfg_req_wdata[28], cfg_req_wdata[29], cfg_req_wdata[30], cfg_req_wdata[31] and 1 more

The sixth is ``test_mode``, found by listing the final netlist's inputs that
no instance pin takes. Neither has a cause in the flow:

- The interface specification ignores write-data bits 31:27 at every
  configuration address. ``dpr_config`` registers all 32 bits and reads 27,
  so synthesis removes the other five registers and their inputs. The
  configuration needs an ``unread_input`` entry for them, with that reason.
- ``dpr_walker`` takes ``test_mode`` and uses it nowhere, and the partition
  has no clock gate, so the port reaches no cell.

Once the sign-off configuration listed these six inputs with their reasons
(commit 5a84d85), the structure check passed on the same layout::

    PASS  structure    7 of 7 items passed, 31 s
            note: unread inputs that are listed: 6

4. Decks
========

DRC found no marker outside the 11 rules that stock blocks break too (44,010
such markers, not judged), in 56 of the die's 280 windows. LVS traced every
wire and via of the GDS to the cells' pins; the memories are black boxes.

5. Gatesim
==========

Every bench run passed on the synthesized and on the final netlist, from
three random starts and from all ones (22 of 22 items, 292 s).

6. Layout
=========

Placement, macros, grid, routing, power and IR drop passed, and antennas
were not applicable, since the kit has no antenna rules. The router's checker
found no violation on 636,284 um of signal wire. Power on the workload is
232.5 mW at TT, 178.0 mW of it in the memories, and the drop is 0.60% on VDD
(4.2 mV) and 0.52% on VSS.

7. Port budgets of the top
==========================

The top's routed run t05 gives the partition's port budgets in
``constraints/dpr_pipe.budget.tcl`` (443 ps outside for PHV inputs, 310 ps for
burst outputs, 353 and 387 ps for the configuration port, 192 ps for the
reset), which the partition's constraints do not read yet: they still give
30% of the period (213 ps) to every port, as the sign-off configuration does.
A trial run of the flow in a scratch folder, with the constraints reading
those budgets, ended at -53.3 ps. The failing endpoints by port group are
listed in the following table.

==================================  =========  ===========
Ports                               Endpoints  Worst (ps)
==================================  =========  ===========
PHV inputs                          8          -53.3
Scan and test inputs                3,261      -27.0
``scan_out``                        2          -13.7
``rst_n`` to ``bo_valid``           2          -6.4
``phv_ready``                       1          -3.1
Configuration inputs                1          -2.2
==================================  =========  ===========

The scan and test inputs fail only while the flow leaves ``scan_en`` free;
sign-off holds it at 0 in the functional mode. The PHV misses all end on
``u_phv_input.ring_count``, whose next value is computed from ``phv_valid``
and ``phv_last`` in the cycle of the transfer, through six levels of logic
after the input buffer. With 443 ps outside, 193 ps remain for that logic
against 283 ps used in run p06, so the count needs registered inputs, which
is a change of the RTL. The trial was not kept.
