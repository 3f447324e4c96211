.. ============================================================================
.. p25_power.rst   Partition runs p25 to p29: power recovery in the ECO
.. ============================================================================

=================================================
Runs p25 to p29: power recovery in the partition
=================================================

1. Runs
=======

Release 1.1 (build r5) runs the ECO's power recovery
(``flow/lib/recover_power.tcl``) at the top only. Runs p25 to p29 run it
in the partition's ECO, after the last setup pass and before a last hold
repair, as the top does. Each run is a scratch build, ``make
LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_NAME views``, from
9e40625 with the changes named in its row of ``runs/runs.csv``, on copies
of the databases of run p20 (the partition of r5). The settings file
changed in every run, so every stage ran again, and each run's
``route.def`` equals p20's byte for byte. Sign-off figures come from
``signoff run signoff/dpr_pipe.toml --only slack,electrical,power -j 4
--out DIR`` on a checkout whose ``build/dpr_pipe`` held the run's layout.
Runs p25 to p28 also wrote, from a report-only line in the ECO that is not
kept, the setup slack at SS of every end under 200 ps before the ECO's
routing, with the changed cells on its path. A session on the routed
database read the same ends after it, and the difference is called the
move below.

2. Where the power is
=====================

Sign-off's power check writes each instance's power at TT
(``power/instances.tsv``). The following table gives p20 by class, the
classes going by instance name as in ``make cell_mix``, in mW. The memories' row includes the 30.3
mW that the sign-off configuration states for them.

==================  ======  =======
class               cells   p20 mW
==================  ======  =======
memories            21      177.95
flops               12,851  24.879
clock tree          555     11.952
setup repair        7,114   8.968
other logic         43,678  6.831
hold                1,289   0.811
port buffers        1,193   0.420
other repair        483     0.070
==================  ======  =======

Most of a buffer's power is the switching of the net that it drives, which
a smaller drive does not change. The buffers and inverters outside the
clock tree and hold repair with at least 60 ps of setup slack at SS drew
12.02 mW, of which 1.42 mW was their internal power. Of that, 0.82 mW sat
in the fan-in of the crossbar's lane registers (with every load on those
nets), 0.03 mW on the port paths and 0.57 mW elsewhere.

The memory read paths hold no buffer or inverter: each memory output
drives its row register directly or through one AO32 gate (RVT), so the
recovery has nothing to change there. The worst read slack per bank in the
partition at SS stays 354.1 ps (sideband bank) on p29, and every bank's
figure is within 0.1 ps of p20's.

3. Smaller drives
=================

Runs p25 to p27 ran the recovery as the top does, with the prefixes of
synthesis (``_``), setup repair, load repair and remapping, the top's
threshold of 60 ps and the port paths held (section 5). The keep figure
of each run is the ECO's setup margin (10 ps) and the largest move of the
run before it.

=====  ======  ======  ============  =========  ========  ========  ========
run    keep    slew    drives over   cells      power     setup SS  largest
       ps      bound   the bound     kept       mW        sign-off  move ps
               ps      taken back
=====  ======  ======  ============  =========  ========  ========  ========
p25    10      100     3,277/4,062   1,211      231.78    +21.2     12.3
p26    23      150     1,380/4,062   3,106      231.64    +13.3     32.3
p27    43      150     1,380/4,062   2,948      not run   flow      34.7
                                                          +12.4
=====  ======  ======  ============  =========  ========  ========  ========

The move did not shrink as the keep figure grew. In p26 and p27 the worst
internal end was a crossbar lane register, ``g_lane[7].u_lane.xa_byte[3]``,
which read +68.5 ps in p20, +48.3 ps in p27's ECO before routing and
+13.6 ps after it. Its worst path then ran from the row register
``row[491]`` through ``rebuffer8458``, which had stepped down from BUFx5
to BUFx4 on 19 lane loads, and that path read +76.7 ps in p20. The router
laid the buffer's net again: its capacitance went from 28.0 to 30.4 fF,
and the wire to the far lane's OA222 from 19.9 to 48.6 ps, with 159 ps of
slew at the pin against 81 ps. The following table gives the saving
against p20 by region, in mW.

=====  ==================  =========  ==========
run    crossbar fan-in     ports      elsewhere
=====  ==================  =========  ==========
p25    0.070               0.006      0.026
p26    0.176               0.013      0.048
=====  ==================  =========  ==========

Three quarters of what the smaller drives saved sat on the crossbar's
paths, where no keep figure bounds the move, and outside them the saving
was below 0.05 mW. The partition's recovery therefore steps no drive.

4. Threshold voltage alone
==========================

With no prefix the recovery only moves cells from SLVT to LVT, which share
one layout, and destroys no wire for them. Run p28 did so with the top's
60 ps and a keep figure of 10 ps. The ECO's routing moved an end through a
changed cell by at most 6.5 ps
(``u_walker.u_beat_plan.beat_lane_base[133]``, from +91.7 to +85.1 ps), and
one change slowed its path by at most 18.0 ps before routing
(``u_walker.u_stream_plan.offset_base[5]``, from +74.0 to +56.0 ps). The
keep figure is therefore 10 + 6.5, rounded up to 17 ps, and the threshold
that figure and 18 ps, 35 ps, so that no end falls under the keep figure
by one change (``flow/dpr_pipe/setup.tcl``). Run p29 is built from those
settings, as committed.

The following lines are p29's ECO log::

    eco: 0 cells to a smaller drive, 3116 to LVT
    eco: power recovery round 1, 91 ends under 17.0 ps, 3 changes taken back
    eco: power recovery round 2, 90 ends under 17.0 ps, 0 changes taken back
    eco: electrical round 1, 0 pins over a limit, 0 changes taken back
    eco: 3113 cells kept at a smaller drive or LVT, 0 nets to route again

The lowest end through a changed cell reads +18.9 ps after routing in the
flow (``u_walker.u_beat_plan.beat_lane_base[142]``, +35.4 ps in p20).

5. Port paths
=============

The cells on the port paths keep their masters, so that the timing views
that the top reads keep them too: every cell that an input reaches before
a register, every cell that leads to an output, and every load on those
nets (17,117 cells on p20, whose buffers and inverters with 60 ps of
slack drew 0.11 mW). The views still change, because the router lays some
port nets again beside changed cells: the ECO of p29 destroyed the same 64 nets as p20's, yet 3,516 nets
differ between the two final DEFs. The abstract of p29 equals p20's byte
for byte. In the Liberty views 24 of 1,201 pins differ by more than 0.1 fF
in capacitance, the most 1.46 fF on ``phv_hv[10]``. The top has not been
run on these views.

6. Results
==========

The following table gives p20 (release 1.1) and p29. The figures of p20
come from build r5, whose layout equals p20's. Those of p29 come from the
sign-off run of section 1, from ``--only ir`` for the drop, and from
``make -k LEVEL=dpr_pipe LEVEL_DIR=build/dpr_pipe_p29
CHECK_OUT=build/checks/dpr_pipe_p29 checks``, which passes.

===============================  ==============  ==============
item                             p20             p29
===============================  ==============  ==============
setup, func / shift at SS        +21.0 / +3,614  +20.9 / +3,615
(sign-off, ps)
hold at FF, both modes           +8.7            +8.7
(sign-off, ps)
power (sign-off, mW)             231.88          231.65
setup repair, mW                 8.968           8.786
other logic, mW                  6.831           6.790
flops and clock tree, mW         36.831          36.829
leakage, mW                      2.789           2.759
electrical                       passes          passes (13)
drop VDD / VSS                   0.60% / 0.52%   0.60% / 0.52%
cells placed                     67,163          67,163
cell area, um2                   10,486.6        10,486.6
SLVT share                       6.71% (4,508)   2.08% (1,395)
clock slew at SS                 52.0 ps         51.9 ps
clock skew / insertion at SS     15.5 / 229.4    15.5 / 229.4
flow setup at SS / hold at FF    +13.6 / +10.1   +12.4 / +10.2
worst read slack per bank, SS    354.1 ps        354.1 ps
equivalence                      passes (r5)     passes (eqcheck)
===============================  ==============  ==============

The worst setup and hold paths in sign-off are those of p20: the walker's
stream sum (``sum_total[38]``) at SS and the graph memory's write data at
FF, whose timing view is typical only, so the hold figure is an estimate,
as are the memories' power and the drop. The flow's worst end is the
feedthrough from ``rst_n`` to ``phv_ready``, a held port path, which moved
1.2 ps with the wiring around it. ``make flow-ci`` on p29 gives CI PASS.
Four partitions save 0.91 mW of the subsystem's 961.03 mW, an estimate
until the top is run on them.

7. Not run
==========

The top on p29's views (its layout, flat timing, port budgets and the
subsystem's power), sign-off's other groups on p29, the hand-off read-back,
and the drop on p25 to p28. The partition checks ran on p25 (SLVT share
5.84%, clock slew 52.1 ps at SS) and p29 only.
