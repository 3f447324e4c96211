.. ============================================================================
.. t05_signoff.rst   Run t05: sign-off timing and flat timing of the top
.. ============================================================================

=================================================
Run t05: sign-off timing and flat timing
=================================================

1. Runs
=======

The routed top of run t05 (partition views of 23:37, 160.704 x 164.160 um)
was judged by ``signoff run signoff/chixoy_dpr.toml --only timing -j 4
--out build/so_top_timing`` and by the project's flat timing
(``make -f checks/checks.mk flat_timing LEVEL=chixoy_dpr``, with the
partition files of the same copy).

2. Findings
===========

Sign-off timing passed parasitics and corners and failed two items::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer
                       or pad between: bo0_credit
    FAIL  slack        fail setup/func/SS: -0.010056 ns, phv3_data[154] to
                       u_phv3_pin.main_data[208]$_DFF_P_/D; 4 of 30404
                       endpoints miss, by 0.01721 ns in all

The failing input path carries three hold buffers (75 ps) behind 157 ps of
wire from the pin. The input ports' hold is timed from the early arrival at
the reference register against the late one at the pin registers, so every
north input needs some 60 ps of hold delay at SS, and on the longest wires
that delay costs setup.

Flat timing of both levels failed at SS in func with a setup WNS of
-277.64 ps: the lockup latches before the partitions' chains, open half a
cycle early, into the first flop's scan input. The exception that leaves
these paths out named the partition pins with ``-to``; in the flat netlist
the pins are hierarchical and no endpoint, so it was dropped (STA-1551).
It now cuts ``-through`` the pins: the same session then reported
``tns max 0.00`` at SS in func, and the timing-model run found no path into
the partitions' scan inputs. Shift mode at SS (setup +534.8 ps, hold
+27.5 ps) and func at FF (+29.3 ps, +12.7 ps) passed before the change.

The read slack of every bank was the same in all four placements, since
the read path lies inside the partition: 358.6 ps (bank 16) to 412.0 ps at
SS in func, hold 149.4 ps to 186.9 ps.

3. Open
=======

The partition's views changed during these runs (23:59, 133.056 x
198.720 um), so the sign-off layout run, which reads the partition's LEF
from its own folder, found false overlaps and was stopped. The top was
built again on the new views in run t06.
