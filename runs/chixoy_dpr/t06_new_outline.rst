.. ============================================================================
.. t06_new_outline.rst   Run t06: the top on the 133 x 199 um partition
.. ============================================================================

=================================================
Run t06: chixoy_dpr on the narrower partition
=================================================

1. Cause
========

The partition's views of 23:59 give an outline of 133.056 x 198.720 um,
taller than wide as the plan has it. The top was built again from them
(insertion delay 224.8 ps at SS from the copy's netlist and SPEF).

2. Results
==========

The die is 371.520 x 408.240 um, aspect 0.910, within the specification's
0.9 to 1.1, with the spine at 105.408 um. All 1,199 M4 pins of each copy lie
on the top's tracks. The run's figures are given in the following table.

==================================  ===========================
Figure                              t06
==================================  ===========================
Root branches, SS estimate (ps)     500.8 to 527.4
Spine less partitions (ps)          -1.2
Setup WNS / TNS after ECO (ps)      -16.9 / -16.9, one endpoint
Hold WNS after ECO (ps)             +9.9
Router violations                   0
Cells / area (um2)                  78,923 / 10,373
==================================  ===========================

Sign-off timing (``--only timing``, ``build/so_top_timing``) read the
partition's models of 00:07, which came after this copy with the same
abstract::

    PASS  parasitics, corners
    FAIL  electrical  port_buffers: bo0_credit, bo1_credit, phv3_valid
    FAIL  slack       setup/func/SS: -0.015011 ns, phv3_valid to
                      u_phv3_pin.u_main_gate.u_icg/ENA; 1 of 30404 endpoints

Flat timing of both levels on extracted wires, all four placements:

====================  ==============  ==============
Mode and corner       Setup WNS (ps)  Hold WNS (ps)
====================  ==============  ==============
func, SS              -23.19          +26.63
shift, SS             +525.09         -2.15
func, FF              +116.19         +12.21
====================  ==============  ==============

The worst func path is the same gating check, at the top::

    phv3_valid (in)      808.7 + 16.8   input delay 320 ps from the mean
    _37548_ AO21, _37549_ AND2          862.8
    u_phv3_pin.u_main_gate.u_icg/CLK    900.8, setup 61.2 ps
    slack                               -23.2

The read slack of every bank, setup/hold at SS in func, is the same in
all four placements, from 351.8/181.6 ps (bank 16, the sideband) to
410.8/167.7 ps (bank 6), since the read path lies inside the partition.

3. Open
=======

The pin station gates its own clock with ``phv<p>_valid`` straight from the
port. The gate's clock pin lies at the head of its branch, some 270 ps
before the registers that the port budget counts from, so its gating check
misses by 15 to 23 ps. The spine's RTL should enable the pin register by a
multiplexer, or gate it with a registered valid; the clock tree can delay
that gate only by moving the pin registers off the mean, which the port
skew rule limits. The port-buffer rule fails on three inputs whose port
buffer the repairs removed. The shift-mode hold miss of 2.15 ps is
unread. The GDS merge still stops on the partition (no LEF or GDS read).
