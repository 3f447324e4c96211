.. ============================================================================
.. t15_grid_signoff.rst   Run t15: partition feed, spine straps and bumps
.. ============================================================================

=================================================
Run t15: partition feed, spine straps and bumps
=================================================

Scratch run in build/chixoy_dpr_t4/r4, from synthesis, on commit 11ddcea
with the grid of run t13 and three changes; the final files in
build/chixoy_dpr were left as they were.

1. Changes
==========

* The pins keep clear of both straps of each M7 pair: the M7 fit moved
  from grid.tcl into floorplan.tcl, ahead of the pin script. A run between
  t13 and this one (build/chixoy_dpr_t4/r3) routed with 0 violations
  after this change alone (t13: 87 on M7 at the edge pins).
* M5 straps in the spine every 5.4 um a rail (were 10.8), for the north
  strip east of the monitor keep-out, where the spine's VSS had one M5
  strap in 20 um.
* Bumps every 21.679 um across (the column distance over 11) and
  21.791 um up, alternating between the rails, 162 VDD and 161 VSS.

The floorplan stage wrote the bump table with a point on every strap under
each pad; the table judged here was written again from the run's
floorplan database by the committed bumps.tcl, with 32 points a pad on
the crossings of the net's M9 and M8 straps (eight columns, four rows).
Only the table changed: it is an input of sign-off alone.

2. Results
==========

Sign-off, ``--only power,ir`` and ``--only parasitics,slack`` on the
run's final files:

==================================  ==================================
Figure                              t15
==================================  ==================================
IR drop VDD, worst                  1.89% (limit 2.0), at u_pipe2
IR drop VSS, worst                  2.29% (16 mV), at hold23766
                                    (218.1, 404.5), east of the keep-out;
                                    from the run with 16 points a pad
Setup, sign-off                     pass: +16.5 ps at func/SS on a flop
                                    (phv2_valid to u_phv2_pin.skid_data),
                                    0.0 ps at a scan lockup latch
Hold, sign-off                      +8.3 ps at FF
Setup / hold, flow after the ECO    0.0 / +8.8 ps
Router violations after the ECO     0
Global route                        19 edges over adjusted capacity,
                                    all with free tracks
Cells / area (um2)                  77,864 / 10,367.9
==================================  ==================================

The feed points under a pad count for the partitions: on the same layout,
eight points a pad gave VDD 2.21% and VSS 2.29%, sixteen VDD 2.03% and VSS
2.29%, and thirty-two VDD 1.89%; its VSS had not finished when this was
written. The VSS worst lies in the north strip of the spine east of the
monitor keep-out with any number of points, so the strip still needs its
own feed: the M5 straps at 5.4 um did not lift it below 2%.

3. Open
=======

* VSS 2.29% in the north strip east of the keep-out (limit 2.0%).
* Sign-off's first pass of the IR check moves feed points that cover no
  grid node; a pass takes some four minutes a rail at 32 points a pad.
