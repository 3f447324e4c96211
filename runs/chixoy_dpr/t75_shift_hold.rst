.. ============================================================================
.. t75_shift_hold.rst   Top runs t75 to t79: shift-mode flat hold
.. ============================================================================

=============================================
Runs t75 to t79: flat hold in shift mode
=============================================

1. Runs
=======

On build r5 the flat timing of both levels (``make LEVEL=chixoy_dpr
flat_timing``) read +3.01 ps of hold at FF in shift mode, against the 5 ps
that release 1.1 asks for in every level, mode and flat. Each run below is
a scratch build of the top, ``make LEVEL=chixoy_dpr PARTITION_BUILD=0
THREADS=4 BUILD_DIR=build/chixoy_dpr_NAME views``, from 9e40625 with the
change named in its row of ``runs/runs.csv``, on r5's partition. t75 ran
from synthesis, since commit 9d5138d changed a comment in the top's
``setup.tcl``; its floorplan, placement, clock tree and route DEFs equal
r5's byte for byte, so the runs differ from r5 in the ECO alone. t76 to
t79 started from t75's folder and reran the ECO, final and view stages.
Flat figures come from ``make -k LEVEL=chixoy_dpr
LEVEL_DIR=build/chixoy_dpr_NAME CHECK_OUT=build/checks/chixoy_dpr_NAME
flat_timing``, and sign-off figures from ``signoff run
signoff/chixoy_dpr.toml --only slack,electrical -j 4 --out
build/so_NAME`` with ``build/chixoy_dpr`` linked to the run's folder.

2. Cause
========

The flat check found three ends under 5 ps at FF in shift mode on r5,
all AXI inputs. Every other end read at least +5.88 ps, and from +6.45 ps
on the PHV inputs, as in functional mode. The following table gives the
ends under 8 ps at the AXI slave.

=======================  ==============================  ==========
Input                    Register                        Flat, r5
=======================  ==============================  ==========
``s_axi_wdata[3]``       ``u_axi_slave.w_data[3]``       +3.01 ps
``s_axi_awaddr[10]``     ``u_axi_slave.aw_addr[10]``     +4.00 ps
``s_axi_wdata[4]``       ``u_axi_slave.w_data[4]``       +4.69 ps
``s_axi_wdata[19]``      ``u_axi_slave.w_data[19]``      +5.88 ps
``s_axi_awaddr[2]``      ``u_axi_slave.aw_addr[2]``      +6.03 ps
``s_axi_wdata[5]``       ``u_axi_slave.w_data[5]``       +7.40 ps
``s_axi_awaddr[6]``      ``u_axi_slave.aw_addr[6]``      +7.85 ps
=======================  ==============================  ==========

Each path runs from the pin through the two west-channel repeaters
(BUFx4, 17.1 and 21.9 ps at FF) and the register's enable gate (AO32x1,
18.2 ps) to the D pin of a scan flop, whose hold check applies whatever
the scan enable. The shift constraints note that the functional inputs
reach no register in shift; that holds for their data, not for these
checks. On r5 the paths held no hold buffer. The worst one, flat::

    257.17   input external delay (reference u_cfg1.rsp_rdata_q[0])
    324.69   u_axi_slave.w_data[3]/D, data arrival
    292.49   u_axi_slave.w_data[3]/CLK, scan_axi_clk
     28.00   inter-clock uncertainty
      1.19   library hold time
      3.01   slack

Every repair of the flow reads ``sdc_file``, the functional constraints,
with scan_en and test_mode free. No repair reads the shift constraints,
which only the hand-off constraints and the budget report take. The
functional file times the AXI inputs from axi_clk, so these paths end in
their own clock with 8 ps of uncertainty, and the ECO of r5 read
``s_axi_wdata[3]`` at +24.9 ps at FF. The shift file times every port from
the scan_clk register nearest the mean arrival, so the AXI inputs cross
into scan_axi_clk and carry the 20 ps of pin skew as well: 28 ps. In shift
mode the same path read +3.2 ps in a session of both corners, +5.10 ps
with the top alone at FF, and +3.01 ps flat, where the partitions'
registers move the mean and the reference register starts its clock 2.1 ps
earlier. The shortfall is a mode that was never repaired, not a
constraint, so none was changed.

3. Fix
======

The top's ECO (``flow/chixoy_dpr/eco.tcl``) makes a second mode,
``shift``, with scenes at SS and FF, reads the shift constraints into it
once the new scenes are extracted, and runs all of its repairs on both
modes. The hold repairs then mend the shift ends too, and keep the
functional setup margin, since both modes are timed at once. The
constraints are read again as written at the end of the ECO.

On t75 the ECO read ``s_axi_wdata[19]`` at +7.8 ps, above its 7.5 ps hold
margin, and left it alone; the flat check of the final layout read it at
+5.16 ps: the ECO's routing
delayed the AXI tree by 1 ps, and the final wires chose another reference
register whose clock starts 1.5 ps earlier. From t76 the ECO's repairs
take 3 ps more hold uncertainty on the transfers between the shift
clocks, as they already do on the functional crossings. The path above
on t76, flat::

    257.47   input external delay
    329.34   _46872_/Y (AO32x1)
    341.39   u_axi_slave.w_data[3]/D, through hold36146 (BUFx2, 12.0 ps)
    292.79   u_axi_slave.w_data[3]/CLK, scan_axi_clk
     28.00   inter-clock uncertainty
      1.45   library hold time
     19.15   slack

t77 read the shift constraints only for the ECO's last hold repair, to
leave the earlier steps as they were; its first repair still differed
from r5's (140 ends and 118 buffers against 139 and 120), and its
sign-off read less setup and hold than t76. t78 and t79 are t76's changes
with reworded comments, t79 with those committed; the ECO and final DEFs,
netlist and parasitics of both equal t76's byte for byte, and t78's GDS
differs from t76's in its date records only.

4. Results
==========

The following table gives the figures of each run. Flow figures are the
final stage's report; the flat ends are the five AXI ends of section 2.

=================================  ==========  ==========  ==========  ==========
Figure                             r5          t75         t76 (t79)   t77
=================================  ==========  ==========  ==========  ==========
Flat hold, shift FF                +3.01 ps    +5.16 ps    +6.45 ps    +6.46 ps
Flat hold, func FF                 +6.45 ps    +6.46 ps    +6.45 ps    +6.46 ps
Flat setup, func SS                +14.59 ps   +14.59 ps   +14.59 ps   +14.59 ps
``s_axi_wdata[3]``, flat           +3.01 ps    +13.06 ps   +19.15 ps   not read
``s_axi_awaddr[10]``, flat         +4.00 ps    +15.23 ps   +15.95 ps   not read
``s_axi_wdata[4]``, flat           +4.69 ps    +16.10 ps   +16.20 ps   not read
``s_axi_wdata[19]``, flat          +5.88 ps    +5.16 ps    +16.84 ps   not read
``s_axi_awaddr[2]``, flat          +6.03 ps    +5.37 ps    +17.09 ps   not read
Sign-off setup, SS                 +17.3 ps    +13.8 ps    +11.9 ps    +10.9 ps
Sign-off hold, FF (both modes)     +5.3 ps     +5.4 ps     +5.4 ps     +4.7 ps
Sign-off electrical                pass        pass        pass        pass
Flow setup / hold                  24.5 / 7.1  20.9 / 7.0  13.4 / 7.0  16.4 / 6.9
Top cells placed                   59,081      59,070      59,070      59,069
=================================  ==========  ==========  ==========  ==========

On t76 the worst flat end in shift mode at FF is ``phv0_data[48]`` to
``u_phv0_pin.main_data[102]``, the functional mode's worst end, and no AXI
end reads under +8 ps. Sign-off's worst hold at FF is ``phv0_data[94]``
in both modes, as on r5. Its worst setup is ``phv2_valid`` to
``u_phv2_pin.main_data[108]``, 5.4 ps under r5's: the runs share one routed
database, and the ECO's setup repair, whose steps follow each other from
the first hold repair on, ended 3.5 to 6.4 ps under r5's in all three. On
t76 the same check reads SLVT 12.12% (7,157 cells), clock-tree slew
59.1 ps at SS, and the partition budgets within their groups in both
modes; the cell count still fails at 59,070 against 58,000.

Not run on these layouts: sign-off's power, drop and other groups, the
scan flush and the four-state reset check. The ECO's own report now times
both modes.

5. Later
========

The change was taken out of the ECO again with the clock structure of run
t66. On that structure's layout it left the ECO at -4.0 ps of hold and the
flat timing at -3.89 ps at FF in both modes (run t68,
``runs/chixoy_dpr/t57_t88_clock_structure.rst``). Without it, run t66
reads +7.42 ps of flat hold at FF in shift mode. The ECO's repairs still
read the functional constraints alone.
