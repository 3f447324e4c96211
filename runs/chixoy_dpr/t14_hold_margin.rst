.. ============================================================================
.. t14_hold_margin.rst   Run t14: hold margin of 4 ps, a trial
.. ============================================================================

=================================================
Run t14: hold margin of 4 ps, a trial
=================================================

Scratch run in build/chixoy_dpr_t4/margin, from synthesis, on the files of
run t13 with ``hold_margin`` at 0.004 ns in place of 0.010.

The late paths of t08 at sign-off were north data inputs carrying a hold
buffer on each side of the pin register's enable multiplexer, so moving
the buffer after the multiplexer onto the data input would not have
shortened them. A smaller hold margin would take delay off both.

=================================  ===============  ===============
Figure                             t13              t14
=================================  ===============  ===============
Setup / hold, sign-off (ps)        0.0 / +10.1      0.0 / +10.0
Setup / hold, flow after ECO (ps)  0.0 / +10.8      0.0 / +10.7
Cells / area (um2)                 79,105 / 10,359  77,530 / 10,265
=================================  ===============  ===============

Sign-off timing passed with either margin, so the margin stays at 10 ps.
