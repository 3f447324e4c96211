.. ============================================================================
.. integration.rst   Notes for integrating chixoy_dpr into the chip
.. ============================================================================

==============================
Chixoy-DPR integration notes
==============================

1. Hand-off views
=================

``make views`` writes the views of one level from its final database, and
``make views LEVEL=chixoy_dpr`` builds the top on the partition views of the
same build, which it copies into ``build/chixoy_dpr/partition``. ``make
handoff`` then collects the views of both levels into ``build/handoff/`` and
writes ``build/handoff/MANIFEST.rst``, which gives each file's size and
sha256, the commit, the run name given as ``HANDOFF_RUN`` and the build. It
fails if a view is missing or older than its level's final database, if the
top's copy of a partition view differs from the partition's own, or if the
top's GDS does not place the partition four times. ``make signoff`` ends with
this step.

The views are listed in the following table. Corner is SS, TT or FF and mode
is ``func`` or ``shift``.

======================  =======================================  ==============================================
View                    File in ``build/handoff/``               Written by
======================  =======================================  ==============================================
Subsystem GDS           ``chixoy_dpr/chixoy_dpr.gds``            final stage, the four partitions merged in
Subsystem netlist       ``chixoy_dpr/chixoy_dpr.v``              final stage
Subsystem SPEF          ``chixoy_dpr/chixoy_dpr_<corner>.spef``  views stage, one session a corner
Subsystem constraints   ``chixoy_dpr/chixoy_dpr.<mode>.sdc``     ``flow/lib/stage_sdc.tcl``, one session a mode
Partition GDS           ``dpr_pipe/dpr_pipe.gds``                final stage
Partition abstract      ``dpr_pipe/dpr_pipe.lef``                views stage at SS
Partition timing model  ``dpr_pipe/dpr_pipe_<corner>.lib``       views stage, one session a corner
Partition netlist       ``dpr_pipe/dpr_pipe.v``                  final stage
Partition SPEF          ``dpr_pipe/dpr_pipe_<corner>.spef``      views stage, one session a corner
Partition constraints   ``dpr_pipe/dpr_pipe.<mode>.sdc``         ``flow/lib/stage_sdc.tcl``, one session a mode
======================  =======================================  ==============================================

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 kit. The kit has
one set of extraction rules, so the SPEF files of one level differ only in
the rounding of a few values between extraction runs. Each timing model is written in a session with its corner
alone, from the constraints without their driving cells, because the model
would otherwise count the clock port's driver into every arc.

1.1 Constraints
---------------

The committed constraints (``constraints/<level>.<mode>.sdc``) stay the
source. They set each port budget against the registers' mean clock arrival
through a file of the sign-off installation, and hold the test controls by
case analysis only where ``SIGNOFF_MODE`` is set. The hand-off SDC of each
mode is written from the final database in a session that has read those
constraints with ``SIGNOFF_MODE`` set, as sign-off reads them. It holds only
SDC commands: clocks and generated clocks, uncertainties, derates, drivers
and loads, the case analysis of its mode, the timing exceptions and each port
delay as a number. Its header names the script, the commit and the mode.

A port delay counts from the propagated clock arrival at one named register
(``-reference_pin``). In the functional file the setup budgets (``-max``)
count from the register nearest the mean arrival at SS and the hold budgets
(``-min``) from the one nearest it at FF; in the shift file both count from
the register nearest the mean at SS, TT and FF together. The file therefore applies to the level's final netlist with its
SPEF, and the partition's file to the partition read as a netlist, not to its
timing model. Sign-off picks that register at each corner apart, so slack on
port paths differs between the two readings by the gap between the two
registers' arrival. OpenSTA passes no rising edge through a clock gate whose
enable or test enable is held at 1, so a register behind such a gate cannot
serve as reference: where the mode holds the gate open (the stations' gates
in shift mode at the top), the file names the nearest register to the mean
that is not behind one, and its header says which it replaced.

``make handoff`` checks each file before it collects it. For each level,
corner and mode, one fresh OpenSTA session reads the final netlist, the SPEF
and the committed constraints as sign-off does, and a second one reads the
hand-off file alone, with no ``SIGNOFF_*`` variable and no command other than
plain SDC (``checks/handoff_sdc.tcl``). On paths that neither start at an
input nor end at an output, the worst setup and hold slacks must agree within
0.01 ps; the worst slack of paths from inputs and to outputs within 10 ps. The
cases in ``tests/cases/checks`` show the check failing on a changed budget and
on a file that still sources the sign-off installation. On release build r2
the paths without a port agreed to 0.000 ps at every corner and mode, and
port paths within 0.64 ps in the partition and 7.5 ps at the top (shift
mode, SS, where the reference was replaced), so the committed constraints
remain the reference for port timing at each corner.

1.2 Estimates
-------------

The SRAM macros (``fakeregfile_64x64`` and ``fakeram7_256x34``) have a
typical timing view only, which is read at every corner and derated by 10%
in place of the 5% on standard cells. The following results rest on it and
are estimates at SS and FF:

- the partition's timing models at SS and FF, in every arc that starts or
  ends at a memory pin, and any top-level slack read through them
- slack of the bank read paths, memory writes and graph reads, in the
  partition and in flat timing of both levels
- the memory hold margins at the inputs of every macro

The static IR drop rests on the memories' assumed power of 1.5 mW per
64x64 and 1.2 mW per 256x34 macro, not on a characterized view, and is an
estimate as well.

2. Clocks
=========

``axi_clk`` must be ``clk`` divided by two, from the same source, with each
rising edge coincident with a rising edge of ``clk``, and shared with the AXI
master. The subsystem times transfers between the two domains at one ``clk``
period and has no synchronizer between them. The rising edges of the two
clocks at the subsystem's pins may differ by at most 20 ps, either way, at
every corner; this is an integration limit on the chip's clock controller and
its routes. The functional constraints add it to the setup and hold
uncertainty between ``core_clk`` and ``axi_clk`` in both directions.

In shift mode the tester drives the scan clock on both ``clk`` and
``axi_clk``, and the same limit holds between the two pins. The shift
constraints define ``scan_clk`` at ``clk`` and its copy ``scan_axi_clk`` at
``axi_clk``, and add the skew to the setup and hold uncertainty between them
in both directions, so that sign-off times every transfer between the two
trees with it, at every corner.

3. Resets
=========

Both resets are asynchronous inputs and may be asserted at any time. ``rst_n``
must stay low for at least four ``clk`` cycles and ``axi_aresetn`` for at
least four ``axi_clk`` cycles (interface specification, section 2.2). After
``rst_n`` is released, ``phv<p>_ready`` and ``bo<p>_up`` rise after a fixed
number of ``clk`` cycles, given in the interface specification. The receiver of
each burst link must drop an unfinished stream when ``bo<p>_up`` falls and take
its earlier credits as void; from the rise of ``bo<p>_up`` it grants each
buffer once, when the buffer is empty, so buffers that still hold bursts from
before the reset are granted only as they drain (interface specification,
section 3.5).

4. Floorplan and power
======================

The subsystem reserves a 20 by 20 um placement and routing blockage on M1 to
M7 at its north edge, 12 um east of the spine axis, for the chip's process and
voltage monitor. The subsystem uses M1 to M7 for signals. Its power mesh is on
M8 and M9 and must be fed from the chip's bumps: VDD and VSS pads of 16 um
alternate on a lattice of about 21.7 um (each rail on a 30.7 um diagonal), as
``flow/chixoy_dpr/bumps.tcl`` writes them for sign-off. Of the 3% static drop allowed per rail, 2.0% is
spent in the top from the bump points and 1.0% in each partition.

5. Scan
=======

The 16 scan chains enter at ``scan_in[15:0]`` and leave at ``scan_out[15:0]``
on the west edge. ``test_mode`` must be high in shift and capture, to hold the
clock gates open. The chains pass through ``SDFH`` flops, whose scan output is
the inverted state, so a chain's output is inverted for an odd number of flops
on it.

6. Partition port budgets
=========================

The partition is hardened once and placed four times, so one set of port
budgets serves every placement. Each budget is the time outside the
partition, counted from the mean clock arrival at its registers, that the
partition's constraints leave for the spine: ``constraints/dpr_pipe.budget.tcl``
holds them, and the plan, section 5.4, derives them. The top's ECO aims each
partition pin at its group's budget less 3 ps, and ``make LEVEL=chixoy_dpr
budget_check`` measures what the top takes in each placement and fails over
a budget. The functional budgets are the following; in shift mode the
functional groups keep 3 ns and the scan groups 6 ns of the 10 ns period.

=================  =========  ==========================================  ======
Group              Direction  Ports                                       ps
=================  =========  ==========================================  ======
``phv_control``    input      ``phv_valid``, ``phv_last``                 332
``phv_data``       input      ``phv_data``, ``phv_hv``, ``phv_tenant``,   487
                              ``phv_tag``
``phv_ready``      output     ``phv_ready``                               395
``burst_credit``   input      ``bo_credit``                               383
``burst_valid``    output     ``bo_valid``, ``bo_last``                   329
``burst_data``     output     ``bo_bytes``, ``bo_tag``, ``bo_data``,      409
                              ``bo_up``
``cfg_valid``      input      ``cfg_req_valid``                           281
``cfg_request``    input      ``cfg_req_write``, ``cfg_req_addr``,        387
                              ``cfg_req_wdata``
``cfg_response``   output     ``cfg_rsp_valid``, ``cfg_rsp_rdata``,       415
                              ``cfg_rsp_err``
``reset``          input      ``rst_n``                                   170
``test_mode``,     input      ``test_mode``, ``scan_en``, ``scan_in``     213
scan inputs
``scan_out``       output     ``scan_out``                                213
=================  =========  ==========================================  ======

The reset reaches ``phv_ready``, ``bo_valid`` and ``bo_last`` through the
partition's gates, so a chip that places the partition itself must keep the sum
of the reset's and the output's time outside within the two budgets. The test
controls and scan pins are not timed for setup in functional mode at the top
(plan, section 5.3); the partition keeps 30% of the period on them.
