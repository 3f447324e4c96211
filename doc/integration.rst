.. ============================================================================
.. integration.rst   Notes for integrating chixoy_dpr into the chip
.. ============================================================================

==============================
Chixoy-DPR integration notes
==============================

1. Hand-off views
=================

``make views`` builds the views that chip integration takes. They are listed in
the following table, with their place under ``build/``.

==================================  ==============================================
View                                File
==================================  ==============================================
Subsystem GDS                       ``chixoy_dpr/final/chixoy_dpr.gds``
Subsystem netlist                   ``chixoy_dpr/final/chixoy_dpr.v``
Subsystem SPEF, per corner          ``chixoy_dpr/final/chixoy_dpr_<corner>.spef``
Subsystem constraints               ``constraints/chixoy_dpr.func.sdc``,
                                    ``constraints/chixoy_dpr.shift.sdc``
Partition abstract                  ``dpr_pipe/views/dpr_pipe.lef``
Partition timing model, per corner  ``dpr_pipe/views/dpr_pipe_<corner>.lib``
Partition GDS, netlist and SPEF     ``dpr_pipe/final/``
Partition budgets and constraints   ``constraints/dpr_pipe.func.sdc``,
                                    ``constraints/dpr_pipe.shift.sdc``
==================================  ==============================================

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 kit. The SRAM
macros have a single timing view, which the constraints derate by 10%.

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
constraints define one clock on both pins and so do not carry the skew; on
the layout of run t25, a timing session with the two trees as separate clocks
gave at least 35.0 ps of hold slack between them at FF and 65.4 ps at SS.

3. Resets
=========

Both resets are asynchronous inputs and may be asserted at any time. ``rst_n``
must stay low for at least eight ``clk`` cycles and ``axi_aresetn`` for at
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
