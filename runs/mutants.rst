.. ============================================================================
.. mutants.rst   Mutant runs of both benches and the survivors left
.. ============================================================================

=============================
Mutants of both benches
=============================

1. Runs
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. Its first runs on the frozen RTL left survivors, and
each got a better test in the bench of its level. The runs are listed in the
following table (``signoff run signoff/LEVEL.toml --only design,bench,mutants
-j 4``).

==========  ==================  ============  ============  ===============
Level       Bench commit        All caught    Control       Survivors
==========  ==================  ============  ============  ===============
dpr_pipe    b2110b4 to ff4ed53  29 of 30      18 of 20      3
dpr_pipe    5961f40             30 of 30      20 of 20      0
chixoy_dpr  ca1afaf             24 of 30      20 of 20      7
chixoy_dpr  3b08197             28 of 30      20 of 20      2
chixoy_dpr  f12afb0             27 of 30      20 of 20      3
dpr_pipe    e835a33             30 of 30      20 of 20      0
chixoy_dpr  cc709eb             28 of 30      20 of 20      2
==========  ==================  ============  ============  ===============

The row of f12afb0 is from the top's whole sign-off run on layout t16. That
commit made the bench write every node of each group it uses, which changed
the random draws that follow, and a third mutant then survived. The last two
rows are from ``--only design,bench,coverage,mutants`` runs on the benches
with the receiver rule of the interface specification, section 3.5, and the
partition's ``graphs`` run and the top's ``reset_held`` run added
(runs/dpr_pipe/walker_cases.rst and runs/chixoy_dpr/link_cases.rst).

2. Tests added
==============

The partition's latency run now checks the port latency after a node write to
the held tenant and with a node read during a fetch, and its registers run
checks the stream length of every tenant at every group count. The top's axi
run clears and re-reads every counter of every pipe and offers write data
before its address; its mixed run holds credits back until every store is
full, so every skid register fills and drains; its reset_axi run reads all 256
tenant registers after a core reset. Each new check was seen to fail on a copy
of the RTL with the survivor's change made by hand.

3. Survivors left
=================

Two mutants of the top survive, and no test at the ports can catch them:

- ``dpr_beat_plan.v`` line 201, bit 2 of ``seq_relative`` inverted in the
  comparison of span 10 against lane 31. For a 13-bit value that comparison
  depends only on the sign bit and bits 11 to 5, so the mutant changes no
  output. The check's own equivalence proof did not finish on the whole
  design, so it stands as a survivor.
- ``dpr_store_ram.v`` line 16, read enable of bank 2 of pipe 2 stuck at 1.
  Reads in cycles without an issue only refill the row register, which the
  staging register ignores without the valid that travels with an issued
  beat, and a slot is never read and written in the same cycle. A copy with
  every bank's read enable tied to 1 passed all ten top runs.

A third survivor appeared with the bench of commit f12afb0:
``dpr_crossbar_lane.v`` line 47, a bit of the row stuck at 1 in pipe 0, which
this record first placed at lane 0. Its first failing line under the
sign-off's mutant run matches that of a copy of the RTL with row bit 597
stuck at 1 at lane 15. The top bench's ``reset_held`` run (commit cc709eb)
now takes every row byte to every lane of every pipe with each bit at 0 and
at 1, and catches it; copies with the bit stuck at lane 0 and at lane 15 both
fail that run.
