.. ============================================================================
.. r6_landing_modes.rst   Landing check of slack in each mode, build r6
.. ============================================================================

==============================================
Build r6: the landing check judges every mode
==============================================

1. Cause
========

``make flow-ci`` ends each level's flow at the ECO on the routed database and
holds it to the landing's rules (``flow/lib/ci_check.tcl``). The check read
the functional constraints, judged the worst setup and hold slack on them,
and read the shift constraints only afterwards, to see that their names
matched. No other CI step times shift mode, since the early sign-off judges
no slack, so a flow change that took shift-mode setup or hold below zero
could land. The smallest hold margin on record is in shift mode (flat
+3.01 ps at FF on build r5).

2. Fix
======

``make flow-ci`` now runs the check once for each constraint file of the
level, ``CI_MODE=func`` and ``CI_MODE=shift``, each in a session of its own,
since ``read_sdc`` adds to what an earlier read set. Each session reads the
routed wires and then the mode's constraints with ``SIGNOFF_MODE`` set, so
the case analysis is sign-off's, and judges the worst setup and hold slack
against its own pending key, ``LEVEL_flow_MODE_setup`` and
``LEVEL_flow_MODE_hold``. The session of the main mode also holds the layout
checks (memories, supplies, routing, unconstrained ends) and fails where the
flow's modes and the constraint files differ.

3. Results
==========

Each session was run on the ECO databases of build r6, the layouts of
commit f022d40 (``runs/r6_repairs.rst``), with ``CI_STAGE=eco CI_MODE=MODE
laypnr -threads 4 -no_splash -exit flow/lib/ci_check.tcl``. CI's own build of
f022d40 (``.ci/run`` in a fresh clone, 10 parts passed) read the same four
pairs of figures. The results are given in the following table, in ps.

==========  =====  =======  ======  ============================================
Level       Mode   Setup    Hold    Verdict
==========  =====  =======  ======  ============================================
dpr_pipe    func   -1.5     +10.3   listed as ``dpr_pipe_flow_func_setup``
dpr_pipe    shift  +3629.4  +10.3   pass
chixoy_dpr  func   +14.8    +4.7    pass
chixoy_dpr  shift  +546.1   +4.7    pass
==========  =====  =======  ======  ============================================

The partition's -1.5 ps is the path from ``rst_n`` through the reset gate to
``phv_ready``. The layout tool derates the reference register's clock on
both sides of that port-to-port path::

      228.0  228.0   clock network delay (propagated)     launch
      170.0  398.0 v input external delay
    ...
      192.8  901.8   clock network delay (propagated)     capture
     -395.0  485.8   output external delay
       -1.5          slack (VIOLATED)

Sign-off's timer gives both sides the same arrival at that register (227.4
ps) and times the path at +33.7 ps on the same layout; ``signoff run
signoff/dpr_pipe.toml --only slack,electrical`` passed with a worst setup of
+9.1 ps (at ``phv_data[120]``) and hold of +10.3 ps. The reading stands in
``signoff/pending`` under the flow's key.

4. Bad input
============

The check was run once on a copy of the tree whose shift constraints raise
the hold uncertainty from 8 to 58 ps, on the same partition database. The
check of this commit fails it::

    ci: mode shift: setup slack 3629.4 ps, hold slack -39.7 ps
    ci: slack: mode shift hold slack -39.7 ps, not in signoff/pending as dpr_pipe_flow_shift_hold
    CI FAIL dpr_pipe eco shift: 1 faults

The check of 637863d, on the same input, judged the functional slack only::

    ci: setup slack -1.5 ps, hold slack 10.3 ps
