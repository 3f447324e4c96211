.. ============================================================================
.. p21_p23_agreement.rst   Partition runs p21 to p23: flow timing against sign-off
.. ============================================================================

=========================================================
Runs p21 to p23: the partition's timing against sign-off
=========================================================

1. Runs
=======

On the partition of build r5 (run p20) the flow's final report read setup
+13.6 ps and sign-off +21.0 ps. The two readings were compared end by end
on that layout, as for the top (``runs/chixoy_dpr/t70_t74_agreement.rst``,
section 1): the flow's final-stage session with both corners, against
``signoff run signoff/dpr_pipe.toml --only slack -j 4``. Each scratch run
is ``make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_NAME views``
from a copy of r5's partition build, with the change named in its row of
``runs/runs.csv``.

2. Causes on the layout of p20
==============================

The following table gives the ends with the largest differences and the
worst ends of both readings, in ps, before and after the change of the
top's record, section 3, on the same layout. Start names are shortened to
the register.

==========================================  ====================  ======  ======  ========  =======================
End                                         Start                 Before  After   Sign-off  Cause of the difference
==========================================  ====================  ======  ======  ========  =======================
Setup at SS
-------------------------------------------------------------------------------------------------------------------
u_walker.u_stream_plan.sum_total[38]        stage_length[4][104]  +15.8   +21.1   +21.0     wires
u_walker.u_fetch.node_read_data[11]         fc_data[54]           +14.8   +23.8   +23.8     wires; joint inputs
u_walker.u_beat_plan.beat_lane_base[31]     seq_relative[2][10]   +31.9   +44.4   +44.3     joint inputs; wires
u_datapath...g_lane[8].u_lane.xa_byte[3]    row[771]              +37.5   +59.8   +59.9     joint inputs; wires
u_datapath.u_phv_input.in_tag[10]           phv_tag[10]           +33.8   +29.6   +29.6     wires
phv_ready                                   rst_n                 +13.6   +13.9   +46.3     output reference
bo_data[138]                                data[46][2]           +122.5  +123.8  +149.9    output reference
Hold at FF
-------------------------------------------------------------------------------------------------------------------
u_walker.g_graph[0].u_graph.u_ram/wd_in[7]  graph_wdata[7]        +11.2   +8.7    +8.7      wires
u_datapath.u_phv_input.in_data[503]         phv_data[503]         +10.1   +9.6    +9.4      wires
u_walker.u_fetch.r2_tenant[1]               fifo_tenant[1][1]     +62.5   +76.2   +76.1     joint inputs
u_walker.u_stream_plan.sum_total[17]        stage_length[4][63]   +58.0   +57.2   +52.0     XNOR2 arcs at FF
phv_ready                                   rst_n                 +13.6   +13.9   +31.8     output reference
==========================================  ====================  ======  ======  ========  =======================

Wires. The layout tool's own extraction gave 9% more capacitance than
sign-off's at the median net (4% to 19% more from one net in ten to nine
in ten) and 2% less resistance. The partition's nets are short, so the
extra load slowed most register paths: on the adder chain into
``sum_total[38]`` most of its 15 cells read up to 0.9 ps slower, 5.2 ps
in all. On its own wires, with the inputs timed one by one, the flow read
setup up to 12.7 ps worse and 4.2 ps better than with sign-off's.

Joint inputs. On ``beat_lane_base[31]`` an OA33x2 took 6.6 ps more for
inputs that switch together (7.1 ps of slack), and on the crossbar's
``xa_byte[3]`` 15.5 ps.

Output reference. The paths to output ports read 14 to 32 ps worse at SS
and 11 to 18 ps worse at FF, for the reason given in the top's record.
The flow's worst setup, ``rst_n`` to ``phv_ready`` at +13.9 ps, is one of
them; sign-off reads it at +46.3 ps. The path keeps more than the
partition's repair margins, so no repair acts on the difference.

XNOR2 arcs at FF. The kit's FF library of RVT cells gives XOR2 and XNOR2
an unconditional non-unate arc that its SS library lacks. The flow loads
both corners in one session, links the SS cells and drops that arc at FF
(the layout tool's warning STA-1122 names the four cells), so paths
through these cells read up to 5.2 ps better for hold at FF than in
sign-off, which loads one corner at a time. On p20 the ends that read more
than 2 ps better have at least 47.6 ps of hold slack in sign-off. This
stays: linking the FF cells first leaves the SS corner with an arc that
its library does not give.

The memories' input paths differ by up to 1.4 ps at SS, with more than
100 ps of slack, and by up to 0.9 ps at FF; no other register or input
path differs by more than 0.5 ps. ``set_signoff_aim`` read setup 288 ps worse
(section 2 of the top's record).

The following table gives the worst ends in both modes, in ps; the figure
in brackets leaves out the paths to output ports.

=====  ===========  =================  =================  =================
Mode   Check        Flow before        Flow after         Sign-off
=====  ===========  =================  =================  =================
func   setup at SS  +13.6 (+14.6)      +13.9 (+21.1)      +21.0
func   hold at FF   +10.1              +8.7               +8.7
shift  setup at SS  +3596.1 (+3667.9)  +3600.3 (+3679.1)  +3613.6 (+3680.0)
shift  hold at FF   +10.1              +8.7               +8.7
=====  ===========  =================  =================  =================

3. Runs and margin
==================

The following table gives the runs. Flow figures are the final report's,
whose worst setup is ``phv_ready`` in p20, p22 and p23; without the
output ports it reads +21.1 ps in p22 and p23. Global route gives the gcell
edges over the adjusted capacity after the route stage's repairs, all with
free tracks, and no run left a router DRC violation.

===  ===========================  ======  ========  ===========  ===========  ======
Run  Change                       Cells   Area um2  Flow         Sign-off     Global
===  ===========================  ======  ========  ===========  ===========  ======
p20  release 1.1 (build r5)       67,163  10,486.6  +13.6/+10.1  +21.0/+8.7   132
p21  joint inputs in every stage  67,251  10,437.3  +5.7/+8.9    +5.6/+8.8    130
p22  wires as sign-off            67,169  10,486.8  +14.2/+10.1  +21.0/+10.1  132
p23  p22, port margin 1 ps        67,169  10,486.8  +14.2/+10.1  +21.0/+10.1  132
===  ===========================  ======  ========  ===========  ===========  ======

Run p21 timed joint inputs one by one in every stage; its placement
differed from r5's and it ended 15.4 ps worse in setup, so the setting was
confined to the routed wires. In p22 the partition's route database equals
r5's byte for byte, its ECO changed 64 nets, and the flow read setup and
hold within 0.5 ps of sign-off on every register and input path but the
memories' and the XNOR2 paths at FF; it read the PHV inputs 0.3 to 0.5 ps
better, since it counted their budgets from another register near the
mean.
A second run of p22's ECO, read before and after the ECO's routing, showed
that the routing took at most 0.3 ps from a setup end under 30 ps. The
ECO's port margin was therefore cut from 12 to 1 ps (run p23); on this
layout it changed the sizes of two cells and the wires around them.

4. Not done
===========

The paths to output ports and the RVT XOR2 and XNOR2 paths at FF still
read differently, as above. The whole sign-off was not run, no top was
built on the views of p22 or p23, and flat timing of both levels was not
read for these runs.
