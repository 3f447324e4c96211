.. ============================================================================
.. t08_eco_sizing.rst   Run t08: port buffers sized in the ECO, sign-off
.. ============================================================================

=================================================
Run t08: port buffers sized in the ECO
=================================================

1. Cause
========

In run t07 the ECO held the port buffer that it put back on ``phv1_valid``
at ``BUFx4`` by ``dont_touch``, and 364 endpoints behind that port were
late. The ECO now leaves the port buffers free to be sized, and its setup
repair removes no buffer (``-skip_buffer_removal``), so that every switching
port keeps its buffer. Only the ECO stage and the stages after it ran
again, on the routed database of t07.

2. Results
==========

The repair sized the new buffer to ``BUFx6f`` (19.2 ps, was 48.0 ps), and
the routed top improved as the following table shows.

===============================  ===============  ===============
Figure                           t07              t08
===============================  ===============  ===============
Setup WNS / TNS, flow (ps)       -13.1 / -1388.6  -1.4 / -15.0
Hold WNS, flow (ps)              +9.9             +9.9
Router violations after the ECO  0                0
Cells / area (um2)               81,119 / 10,473  81,082 / 10,462
===============================  ===============  ===============

Three further runs tried to take the last 1.4 ps, and each gave the same
ECO figures, so none was kept:

* t09, a setup repair after the hold repair: the repair stops at -0.07 ps
  on its estimates, where further steps cost more area than they gain.
* t10 and t11, a setup margin of 5 ps on the setup repair, then also on the
  hold repair: the repair took the same steps.

The worst path in the flow is a PHV enable with a hold buffer on its D pin::

    phv1_valid (in)                          789.6
    port_phv1_valid51951/Y (BUFx6f_SL)       808.8
    rebuffer13378/Y (BUFx12f_SL), fo 42      939.6
    _45746_/Y (AO331x1_R)                   1029.3
    hold50725/Y (BUFx4_R)                   1072.1   slack -1.4 ps

Sign-off on the final files of this run (commit 8ad3865),
``--only timing --out build/so_top_timing_t3`` and
``--only power,ir --out build/so_top_ir``::

    PASS  electrical   13 of 13 items passed (port buffers met)
    FAIL  slack        setup/func/SS: -0.009208 ns, phv2_data[195] to
                       u_phv2_pin.skid_data[249]/D; 260 of 30396 endpoints
                       miss, by 0.5202 ns in all
    PASS  power        34.99 mW at TT on the workload
    FAIL  ir           drop/VDD 2.8651 % (at most 2), 20.1 mV at
                       input1081 (218.025, 403.11)
                       drop/VSS 5.6239 % (at most 2), 39.4 mV at
                       hold21614 (218.025, 403.38)

3. Diagnosis
============

The late paths at sign-off are north inputs that carry two hold buffers
(86 ps) beside the enable multiplexer of a pin register. The input hold is
timed from the early arrival at the reference register against the late
one at the pin register, so each north input needs some 60 ps of hold delay
at FF, and the repair puts it on the D pin, where the enable path pays it
too.

The IR drop is worst in the north strip of the spine, above y 388 um, and
most of all east of the monitor keep-out (x 218 to 240 um), where the M6
straps of the top stop at the keep-out and the M5 straps are 10.8 um apart.
Elsewhere in the spine the ground drop is 7 to 13 mV (1.0 to 1.9%).

4. Open
=======

* Setup at sign-off: the hold delay of the north inputs belongs before the
  enable multiplexer, on the data path alone.
* IR drop: a denser M5 grid in the spine and a feed around the keep-out.
