.. ============================================================================
.. t03_scan_ports.rst   Run t03: scan paths at the partitions and scan_out
.. ============================================================================

==================================================
Run t03: scan paths into and out of the partitions
==================================================

1. Cause
========

After run t02 the worst setup paths at the clock tree stage were scan paths
in the functional mode, at the slow corner::

    -103.3  scan_en -> u_pipe1 (scan_en pin, 162.6 ps setup in the model)
     -56.2  scan_lockup_15_31 -> u_pipe3 (scan_in[3], latch open at the fall)
     -56.5  u_pipe1 -> scan_out[6] (543 ps from the partition's clock pin)

Sign-off holds ``scan_en`` at 0 in this mode, but the partitions' timing
models can't see their enable, so the case stops at their pins and both the
enable and the lockup latches' half-cycle paths into ``scan_in`` were timed.
The chains ended on the partition's last flop, whose output crossed the
spine and the west channel to ``scan_out``, against the 100 ps that the
functional constraints give the scan ports.

2. Fix
======

The functional constraints leave the partitions' ``scan_in`` and ``scan_en``
pins out of setup, with the reason beside the exception; shift mode times
the chains. Each chain now ends on one core flop of its own share of the
spine, the one nearest the middle of the west side, which the partition's
``scan_out`` reaches through a lockup latch; that flop drives the channel's
repeaters to the port.

3. Results
==========

The clock tree stage before and after, slow and fast corners on estimated
wires, is compared in the following table.

==========================  ==============  ==============  ==============
Figure                      t02             exception       chain tail
==========================  ==============  ==============  ==============
Setup WNS (ps)              -103.3          -56.5           -8.0
Setup TNS (ps)              -1,294          -227            -21.5
Hold WNS (ps)               -25.1           -11.7           -3.0
Lockup latches              32              32              48
==========================  ==============  ==============  ==============

The early sign-off on the placed DEF (``--early build/chixoy_dpr/place.def``,
output in ``build/so_top_early``) passed lock, placement (taps), constrained,
exceptions and sdc. It notes that the new false path, being inside one
clock, needs the project's own proof.

4. Open
=======

The worst remaining setup path at this stage is ``phv<p>_valid`` into the
pin station's clock gate, -8.0 ps: the gate's clock arrives at the head of
its branch, about 200 ps before the registers behind it.
