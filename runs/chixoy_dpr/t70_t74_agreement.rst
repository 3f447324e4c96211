.. ============================================================================
.. t70_t74_agreement.rst   Top runs t70 to t74: flow timing against sign-off
.. ============================================================================

===================================================
Runs t70 to t74: the flow's timing against sign-off
===================================================

1. Runs
=======

The flow read the top's port paths up to 8 ps better than sign-off for
setup and 1 to 3 ps better for hold at FF, so setup repair aimed 10 ps
past zero. The readings were compared end by end on the top of build r5
(run t56, commit d285274), whose layout was copied from the release
build. The flow's reading is that of its final stage: the ECO database
opened with both corners, the wires extracted and the constraints read
again (``flow_extract``), every end's worst path at SS for setup and at FF
for hold. Sign-off's reading is ``signoff run signoff/chixoy_dpr.toml
--only slack -j 4`` on the same layout, with its slack of every end as its
report lists it. The flow's stages time the functional mode only, so shift
mode was read by a session of the same kind with the shift constraints.

Each scratch run below is ``make LEVEL=chixoy_dpr PARTITION_BUILD=0
THREADS=4 BUILD_DIR=build/chixoy_dpr_NAME views`` from a copy of r5's top
build, on r5's partition views (those of run p20), with the change named in
its row of ``runs/runs.csv``. Its sign-off figures come from the same
``--only slack`` run on a checkout whose ``build/`` holds the run's layout
and r5's partition.

2. Causes on the layout of t56
==============================

The following table gives the ends with the largest differences, and the
worst ends of both readings, in ps. "Before" is the flow's reading as
released, "after" its reading with the change of section 3, both on the
same layout.

============================  =======================  ======  ======  ========  =========================
End                           Start                    Before  After   Sign-off  Cause of the difference
============================  =======================  ======  ======  ========  =========================
Setup at SS
----------------------------------------------------------------------------------------------------------
u_phv2_pin.main_data[498]     phv2_valid               +24.7   +17.8   +17.3     wires; reference register
u_phv2_pin.skid_data[410]     phv2_data[356]           +48.4   +36.9   +36.3     wires; reference register
u_cfg_bridge.rsp_rdata_q[27]  u_cfg_bridge.pending[1]  +52.3   +47.3   +47.4     wires
u_axi_slave.rdata_q[5]        u_cfg_bridge.live_q      +58.8   +65.5   +65.5     joint inputs
scan_lockup_13_40/D           u_bo3_pin.data_q[453]    +218.0  +221.1  +240.8    lockup latch
bo0_data[138]                 u_bo0_pin.data_q[138]    +56.0   +57.8   +104.5    output reference
Hold at FF
----------------------------------------------------------------------------------------------------------
u_phv0_pin.skid_data[148]     phv0_data[94]            +8.1    +5.2    +5.3      wires
u_phv0_pin.main_data[102]     phv0_data[48]            +7.1    +8.0    +8.1      wires
u_phv2_pin.main_data[285]     phv2_data[231]           +18.6   +38.9   +39.0     joint inputs; wires
u_axi_slave.aw_addr[2]        s_axi_awaddr[2]          +27.9   +29.6   +30.5     AXI reference register
bo2_bytes[1]                  u_bo2_pin.data_q[529]    +51.4   +49.2   +72.2     output reference
============================  =======================  ======  ======  ========  =========================

Wires. The layout tool's own extraction and sign-off's extractor read the
same layout and rules differently. Net by net, on the 1,518 top nets of
more than 20 fF, the flow's capacitance was 10% lower to 9% higher than
sign-off's (median +2%) and its resistance 1% lower. On
``u_phv2_pin.skid_data[410]`` the port net read 12.74 against 13.18 fF and
the next net, which an INVx1 drives, 14.87 against 15.95 fF, so sign-off
read that path 12 ps slower. The same wires also move the clock arrivals
from which the port budgets count: with sign-off's parasitics the flow
chose another register near the mean for the north inputs, 5 ps later.
Read with sign-off's SPEF in the flow's own session, and the joint inputs
of the next paragraph timed as sign-off times them, every register and
input path of t56 but the lockup latches agreed with sign-off within 0.9
ps.

Joint inputs. Where one signal reaches two inputs of a gate, the layout
tool times them as switching together, and sign-off times each one alone.
That slowed ``u_axi_slave.rdata_q[5]`` by 6.7 ps and
``u_phv2_pin.main_data[285]`` by 14.3 ps in the flow.

Reference register. The north, south and AXI budgets count from the
register nearest the mean clock arrival. Both tools choose it with the same
rule, but their clock arrivals differ by up to 0.13 ps, and among the
thousands of registers within that distance of the mean the two chose ones
whose late arrivals differ by 0.3 to 0.9 ps. The flow's mean of
``axi_clk`` also leaves out its 16 lockup latches, which sign-off counts,
and sits 7.3 ps lower, so the AXI inputs count from another register, 0.8
ps off at FF and up to 1.5 ps at SS (run t72), on paths of more than 100
ps of slack.

Output reference. An output budget counts from the reference register's
clock arrival. Sign-off takes that register's late arrival at setup and its
early one at hold, with no credit for the clock path that it shares with
the launching register. The layout tool takes the early arrival at setup,
the late one at hold, and that credit. The flow therefore reads the paths
to output ports up to 47 ps worse at SS and up to 26 ps worse at FF. The
constraints cannot give a reference register's arrival to one tool by
corner and side, so this stays; no output path is near a repair margin.

Lockup latches. The paths into and out of the scan lockup latches read up
to 20 ps worse in the flow at SS and up to 9 ps worse at FF, with at least
145 ps of setup and 15 ps of hold slack in sign-off on every run.

Nothing else differed by more than 0.5 ps. The port drivers, loads,
derates, uncertainty and reconvergence credit are the same in both
readings: the input ports' driver delay is split between the port and its
wire in the flow (clk at SS: 5.5 + 0.3 ps) and kept whole in sign-off
(5.8 ps), with the same sum. Both read the partitions through the same
timing models.

``set_signoff_aim``, the layout tool's command to foretell a sign-off,
does not apply here. With its defaults it adds crosstalk, a share factor
of 1.04 on late data and gate stacks that this sign-off does not time, and
the partition's setup read 288 ps worse (-267.2 against +21.0 ps on p20);
with ``-placed`` the readings were those of the flow without it.

3. Change
=========

Every session that times routed wires now writes a DEF of its layout and
extracts it with sign-off's extractor and rules and the kit's via
resistances (``flow/lib/extract_wires.tcl``), and reads that SPEF, equal to
sign-off's net by net on t56 and p20. On those wires the inputs of a gate
that carry one signal are timed one by one (``flow_wire_timing`` in
``tools/layout_hooks.tcl``). The estimates of placement, tree and global
routes are unchanged: with r5's margins, the route databases of runs t71
and p22 equal r5's byte for byte.

On t56 the changed reading gave the following worst ends, in ps.

=====  ===================  ================  ================  ==========
Mode   Check                Flow before       Flow after        Sign-off
=====  ===================  ================  ================  ==========
func   setup at SS          +24.5             +17.8             +17.3
func   hold at FF           +7.1              +5.2              +5.3
shift  setup at SS          +566.7            +561.5            +561.6
shift  hold at FF           +3.2              +6.2              +5.3
=====  ===================  ================  ================  ==========

In shift mode the constraints count every port from the one register
nearest the mean at all corners loaded, which in the flow's two-corner
session is not sign-off's register at either corner, so the north inputs
read 3.8 ps better at SS and 1.3 ps better at FF. The flow's stages do not
time shift mode.

4. Scratch runs and margins
===========================

Run t70 timed with joint inputs one by one in every stage, estimates
included. Its placement already differed from r5's, and it ended with
1,687 cells more than t56, so the setting was confined to the routed
wires. Run t71 has the change of section 3 with the margins of r5. With
the flow now reading sign-off's figures, what the ECO's own routing takes
was measured on a second run of each ECO on the run's route database,
which gave the same layout, with every end read once before the ECO's
routing and once after it. On t71 the routing took at most 2.0 ps from
setup ends under 30 ps, 2.7 ps from one hold end in a hundred under 12 ps,
and 5.3 ps from the hold end that finished worst
(``u_phv1_pin.main_data[231]``, +9.95 ps before the routing, +4.64 ps
after).

The margins were then set from those figures (``flow/chixoy_dpr/setup.tcl``):
setup repair after the tree 1 ps past zero (from 10), the ECO's setup and
port margins 3 ps (from 12), its power recovery's floor 16 ps (its setup
margin and the 12.4 ps of run t53, from 25), and hold 5 ps over release
1.1's 5 ps goal. Runs t72 to t74 tried the hold margin at 8, 10 and 9.5 ps.
The following table gives their results.

===  ==================  ======  ========  ==========  ==========  ============  ======
Run  Margins, ps         Cells   Area um2  Flow        Sign-off    ECO nets      Global
     (setup, ECO, hold)                    setup/hold  setup/hold  routed again  route
===  ==================  ======  ========  ==========  ==========  ============  ======
t56  10, 12, 7.5         59,081  8,618.9   +24.5/+7.1  +17.3/+5.3  1,066         48
t70  10, 12, 7.5         60,768  8,762.1   +11.1/+7.2  not run     134           52
t71  10, 12, 7.5         59,170  8,633.6   +17.5/+4.6  +17.3/+4.5  1,248         48
t72  1, 3, 8             58,682  8,584.4   +5.5/+4.0   +6.2/+4.0   297           23
t73  1, 3, 10            59,342  8,626.9   +6.7/+8.0   +6.5/+8.0   1,074         36
t74  1, 3, 9.5           58,933  8,606.9   +5.1/+8.3   +5.7/+8.3   434           28
===  ==================  ======  ========  ==========  ==========  ============  ======

Global route gives the gcell edges over the adjusted capacity after the
route stage's repairs, all with free tracks; no run left a router DRC
violation. On each run from t71 the flow's final reading and sign-off's
agree within 0.7 ps at SS and 0.2 ps at FF. The ECO's routing took 4.4,
2.6 and 4.5 ps from the hold end that finished worst in t72 to t74, and at
most 3.0 ps from a setup end under 10 ps, so the hold margin is 9.5 ps: 5
ps for release 1.1 and 4.5 ps for the ECO's routing. Run t74 keeps it,
with 148 cells fewer than t56. On t74, ``signoff run
signoff/chixoy_dpr.toml --only electrical,power`` passed, with the top's
own power at 33.83 mW against t56's 33.51 mW, or 961.35 mW with the four
partitions of r5 against the 961.7 mW goal.

5. Not done
===========

The flow still reads paths to output ports worse than sign-off (section
2), and shift mode with another reference register. The north inputs'
reference register differs from sign-off's by 0.3 to 0.9 ps from run to
run. The setup margins hold nothing for release 1.1's goal of 5 ps of
setup at SS, which t72 to t74 met by 0.7 to 1.5 ps in sign-off. The hold
margin rests on the ECO's routing of four runs, and t71's took 5.3 ps; a
run whose routing takes more than 4.5 ps from an end at the margin ends
under 5 ps. No whole sign-off was run, the top runs used r5's partition
and not p22's or p23's, and neither flat timing of both levels nor the
project's own checks (clock tree, cell count, clock slew) were run on any
of these layouts.
