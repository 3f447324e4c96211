.. ============================================================================
.. t28_t29_clock_entry.rst   Top on partition p14: entry repeater, last hold repair
.. ============================================================================

===================================================================
Runs t28 and t29: the top on partition p14
===================================================================

1. Run t28
==========

The top was built on the partition of run p14 (clock root 20 um in from the
pin, ``runs/dpr_pipe/p14_clock_root.rst``) with the scripts of commit
4c8e1b7: ``make LEVEL=chixoy_dpr THREADS=4 views``, then ``make -k
LEVEL=chixoy_dpr checks``.

- The partition's insertion delay in its view rose from 201.8 to 204.7 ps,
  and the balancing of the partition branch against the spine then ended
  with a gap of 1.4 ps and no delay buffer (r1: one BUFx4 delay buffer
  between the entry net and the branch buffer, gap -1.5 ps).
- Without that BUFx4, the core clock's entry net, 128 um from the last
  channel repeater (BUFx12f) to the spine centre, carried two BUFx24 inputs:
  the roots' inputs read 63.3 ps at SS against the constraints' 60 ps
  (``make clock_slew``, func and shift; r1 57.5 ps).
- The ECO's last setup pass resized 4,952 cells after the last hold repair,
  and the flow's hold ended at -1.8 ps at FF on ``phv0_data[166]`` to
  ``u_phv0_pin.skid_data[220]``. Flat hold at FF was +0.83 ps.

2. Changes
==========

- ``flow/chixoy_dpr/clock.tcl``: a BUFx12f repeater halfway between the
  last channel repeater and the spine centre on the core clock's entry net,
  ahead of the root and the partition branch, which both keep it in common.
- ``flow/chixoy_dpr/eco.tcl``: one more hold repair after the last setup
  pass, while the partition pins are still aimed at their budgets.

3. Run t29
==========

``make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4
BUILD_DIR=build/chixoy_dpr_t29 views`` at commit 100bd64 (stages from the
tree on), then ``make -k LEVEL=chixoy_dpr LEVEL_DIR=build/chixoy_dpr_t29
checks``.

==========================================  ============  ============  ============
Figure                                      r1            t28           t29
==========================================  ============  ============  ============
Clock-tree slew at SS, ps                   57.5          63.3          54.4
Clock-tree slew at TT / FF, ps              not read      58.8 / 57.7   42.4 / 40.0
core_clk skew at SS, ps                     33.8          40.1          35.2
Insertion to the top's registers, SS, ps    499.1         478.0         481.1
Insertion to the partition pins, SS, ps     242.7         214.6         223.2
Boundary skew at SS, ps                     20.9-57.8     21.3-42.5     20.4-43.6
Flow ECO setup / hold, ps                   +6.2 / +9.7   +18.3 / -1.8  +17.1 / +8.0
Flat setup at SS (func), ps                 +6.10         +14.38        +14.38
Flat hold at FF (func), ps                  +9.73         +0.83         +10.81
Read slack per bank at SS, ps               353.9-407.6   352.4-407.2   352.4-407.2
Top cells                                   81,545        78,211        76,808
==========================================  ============  ============  ============

All other checks of the top pass on t29 (utilization, outline, channels,
SLVT share 14.50%, clock slew at every corner and mode, flat timing in both
modes and all four placements, scan flush, four-state reset, floorplan
targets; the partition port budgets were read on t28's layout, and pass on
r2's, which is t29's). The clock tree stays over the plan's
limits per level (``signoff/pending``). The release build r2 of commit
100bd64 rebuilt these layouts from an empty folder: its final DEFs of both
levels equal p14's and t29's byte for byte.
