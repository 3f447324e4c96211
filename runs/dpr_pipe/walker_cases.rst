.. ============================================================================
.. walker_cases.rst   Held-graph and receiver cases of the graphs run
.. ============================================================================

==================================================
Held-graph and receiver cases of the graphs run
==================================================

1. Run
======

The partition bench's run ``+test=graphs +seed=12`` drives five directed
cases on the walker's held graph and on the burst receiver after a reset.
They were run on the bench of commit e835a33, whose RTL is that of commit
2567e65, with ``signoff run signoff/dpr_pipe.toml --only
design,bench,coverage,mutants -j 4``. The case and the part of the run that
drives it are listed in the following table.

+----------------------------------------------+----------------------------------------------+--------+
| Case                                         | Stimulus                                     | Result |
+==============================================+==============================================+========+
| Tenant 5 (``groups`` = 1) is held after a    | ``TENANT`` write at request offsets -9 to    | pass   |
| tenant with 16 nodes, then its ``TENANT``    | +32 cycles from the acceptance of the        |        |
| register is written to ``groups`` = 2. PHVs  | fetching PHV, then four PHVs with bit 9      |        |
| with hv bit 9 accepted after the response    | after the response, back to back             |        |
| must reach tenant 5's node 4.                |                                              |        |
+----------------------------------------------+----------------------------------------------+--------+
| Node write to tenant 5 (``groups`` 2, 3 and  | Node 0, and one node of a later group,       | pass   |
| 4) while its PHV fetches after tenant 3.     | written at request offsets -9 to +32 from    |        |
| PHVs accepted after the response must use    | the acceptance of the fetching PHV, then     |        |
| the new node.                                | four PHVs after the response, back to back   |        |
+----------------------------------------------+----------------------------------------------+--------+
| Node 2 of tenant 7 holds a double-bit error. | Two to five visits back to back after a      | pass   |
| Every PHV that visits it is dropped and      | fetch, visits between clean walks, with      |        |
| counted in ``DROP_ECC``, and one that does   | tenant 8 between and with the pipe idle      |        |
| not is sent.                                 | between, 80 mixed, then a clean rewrite of   |        |
|                                              | node 2                                       |        |
+----------------------------------------------+----------------------------------------------+--------+
| Tenant 20 (``groups`` = 4) fills all 16 node | 24 tenants, one for each ``groups`` 1 to 3   | pass   |
| registers, then a tenant whose node 0 names  | and successor ``4*groups`` to 15,            |        |
| a successor not below ``4*groups``. The walk | alternating with tenant 20 with hv bit 0 set |        |
| must end there.                              | and clear, then 96 in any order              |        |
+----------------------------------------------+----------------------------------------------+--------+
| Partition reset of 2 cycles while the        | Four resets with 10 bursts held (two with an | pass   |
| receiver (16 buffers, bursts held 200        | open stream), the upstream stopped, then 40  |        |
| cycles) holds about ten bursts. It grants    | PHVs back to back after the tenant writes    |        |
| only its empty buffers at the rise of        | that follow the reset                        |        |
| ``bo_up``.                                   |                                              |        |
+----------------------------------------------+----------------------------------------------+--------+

PHVs accepted before the response of a write are checked exactly wherever the
old and the new graph give one stream. In the tenant-write case, PHVs before
the response leave hv bit 9 clear, so node 0 leads through nodes 1 to 3 under
either group count. In the node-write case, only the written node tests hv
bit 10 and the old and the new node differ only in the span that bit 10
emits. Three PHVs before each write leave bit 10 clear and are checked
exactly. The fourth sets it and may use the old or the new node: 180 such
PHVs were waiting at a response in the run, and only these are checked
against either stream.

2. Receiver rule
================

The bench's receiver follows section 3.5 of the interface specification in
every run. When ``bo_up`` falls it drops the bursts of a stream without
``bo_last`` and voids its grants, and at the rise of ``bo_up`` it grants its
empty buffers and grants the others as their bursts drain. It fails a run
when the bursts that it holds exceed its buffers.

3. Checks seen to fail
======================

Each case was run once against a copy in which its rule was removed: four
copies of the RTL, each with one change, and one copy of the bench with the
former receiver, which granted all its buffers at the rise and never granted
the buffers that held bursts from before the reset. Each copy was built with
Verilator (``--binary --timing``) and run with ``+test=graphs +seed=12``. The first failure of each copy is listed in the following table.

+------------------------------------------+----------------------------------------------------+
| Rule removed in the copy                 | First failure line                                 |
+==========================================+====================================================+
| ``TENANT`` write clears the held graph   | cycle 1373: burst 0 of tag 0084 (length 6): seen   |
| (``held_write_reg`` tied to 0)           | tag 0084 bytes 34 last 1, expected bytes 6 last 1  |
+------------------------------------------+----------------------------------------------------+
| Node write clears the held graph         | cycle 5159: burst 0 of tag 01ec (length 22): seen  |
| (``held_write_node`` tied to 0)          | tag 01ec bytes 13 last 1, expected bytes 22 last 1 |
+------------------------------------------+----------------------------------------------------+
| Error flags kept for walks from the held | cycle 28801: burst 0 of tag 0a99 (length 1): seen  |
| graph (``graph_errors`` cleared after    | tag 0a98 bytes 8 last 1, expected bytes 1 last 1   |
| the fetching PHV's launch)               |                                                    |
+------------------------------------------+----------------------------------------------------+
| Walk ends at ``4*groups``                | cycle 32003: burst 0 of tag 0b21 (length 0): seen  |
| (``node_next_ok`` without the group      | tag 0b21 bytes 44 last 1, expected bytes 0 last 1  |
| bound)                                   |                                                    |
+------------------------------------------+----------------------------------------------------+
| Receiver grants only empty buffers at    | cycle 33099: receiver overrun: 17 bursts held in   |
| the rise of ``bo_up`` (former receiver   | 16 buffers                                         |
| in the bench)                            |                                                    |
+------------------------------------------+----------------------------------------------------+

In the first copy the PHVs after the write walk from node 0 into tenant 9's
nodes 4 to 7 (2 + 32 bytes against 2 + 4). In the second they emit the old
node's span. In the third a visit of node 2 from the held graph is sent. In the fourth
the walk continues into the nodes left by tenant 20. The former receiver fails
in the first of the four resets.

4. Sign-off figures
===================

The sign-off groups of the run are listed in the following table.

=========  ======================================================================
Group      Result
=========  ======================================================================
design     pass, 12 runs (at most 12)
bench      pass, 12 of 12 runs; 1.15 s of simulation in all, the graphs run 0.28 s
coverage   pass, lines 676 of 676, branches 224 of 225 (``dpr_config.v`` line 234)
mutants    pass, 30 of 30 and 20 of 20 in control logic caught, no survivor
=========  ======================================================================

Gate-level simulation and the top bench were not run for this record; the
reference model is unchanged.
