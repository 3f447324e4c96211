.. ============================================================================
.. t01_real_views.rst   Run t01: first top run on the partition's views
.. ============================================================================

======================================================
Run t01: chixoy_dpr on the partition's views of p03
======================================================

1. Cause
========

Until this run the top was built against a placeholder abstract of
144.576 x 190.080 um. The partition's views of run p03 give 160.704 x
164.160 um, with 688 signal pins on M4 and 511 on M6. The top was synthesized
with the partition's SS model as one cell, placed, given its clock tree and
taken through global routing (``make LEVEL=chixoy_dpr PARTITION_BUILD=0
route``, THREADS=4).

2. Findings
===========

The outline follows from the partition: the spine needs 105.408 um for the
north pins, so the die is 426.816 x 339.120 um, aspect 1.259, against the
specification's 0.9 to 1.1. The floorplan now reports such an outline and
builds it, so that the rest of the flow runs and the outline check fails on
it. The partition's bank row sets its width (160.7 um); at its present area
the outline holds only if the partition is at most about 148 um wide, or
about 145 x 182 um as the plan had it.

The macro placer's own alignment stopped on the first M6 pin of the copy
mirrored about the centreline (MPL-0005), since a copy turned over can't
keep pins of M4 and M6 on the top's tracks at once. The floorplan now places
each copy itself and moves it by less than one track pitch toward the
centreline until its M4 pins lie on the top's M4 tracks: the MX and R180
copies sit 0.024 um above the die edge, with 0 of 688 M4 pins off track in
every copy. The M6 pins of these views stay off track (511 in every copy),
and the router stops on them::

    [ERROR DRT-0073] No access point for u_pipe0/phv_ready (dpr_pipe).
    1022 pins have none

So detailed routing waits for the partition's views with signal pins on M4
alone (commit 4b1b8b3).

3. Results
==========

The flow's figures of this run, at the slow and fast corners on estimated
wires, are given in the following table.

===========================  ==============  ==============
Figure                       Placeholder     t01
===========================  ==============  ==============
Die (um)                     395.7 x 391.0   426.8 x 339.1
Aspect                       1.012           1.259
Cells after the tree         51,490          51,867
Setup WNS after the tree     -232.1 ps       -126.8 ps
Hold WNS after the tree      -229.4 ps       -122.9 ps
Detailed route               0 violations    refused, 1022 pins
===========================  ==============  ==============

4. Open
=======

The outline misses the specification's aspect range until the partition is
narrower. The M4-only views were not yet written when this run ended.
