.. ============================================================================
.. p03_clock_tree.rst   Run p03: memory clock buffers and clock root
.. ============================================================================

=================================
Run p03: clock tree of dpr_pipe
=================================

1. Cause
========

In run p01 the memories' clock pins were taken off the tree for its build
and then joined to the nearest register leaf. Each pin loads 25 fF, about as
much as the 30 registers of a leaf, so those leaves came late and slow: at
SS the skew was 77 ps and the insertion delay 307 ps, and the row registers
and memory pins on such leaves saw up to 244 ps of slew. The clock port also
drove 75 um of wire to the root buffer at the middle of the sinks, 66 ps of
slew at the root's input at SS. The SDC set no clock-path slew limit, so the
project's clock_slew check passed with nothing to judge.

2. Fix
======

Each memory clock pin gets a buffer of its own (BUFx12f) 1 um off the memory
edge before the tree is built. The tree builder balances these buffers with
the registers and counts the time behind them, so the memories are clocked
with the registers. The root buffer is moved beside the clock pin after the
build. The tree aims at 40 ps of slew. Both SDC modes now hold clock pins to
60 ps at every corner.

3. Results
==========

The clock figures of the three runs, from the project's checks on the
final layout, are compared in the following table.

====================================  ===========  ===========  ===========
Figure                                p01          p02          p03
====================================  ===========  ===========  ===========
Register skew, SS (ps)                77.0         32.6         19.8
Insertion delay, SS (ps)              307.1        280.6        241.2
Memory clock arrival, SS (ps)         278-351      264-306      221-239
Worst clock-pin slew, SS (ps)         243.7        88.8         48.4
Worst clock-pin slew, TT (ps)         192.4        not run      38.9
Hold buffers after the tree           4169         1768         1336
Setup / hold slack, flow (ps)         +11.3/+10.8  +13.5/+11.2  +30.9/+12.5
====================================  ===========  ===========  ===========

From the checks::

    clock_skew_ps_dpr_pipe_func_core_clk_SS      19.8
    clock_latency_max_ps_dpr_pipe_func_core_clk_SS 241.2
    clock_slew_max_ps_dpr_pipe_func_SS           48.4
    clock_slew_worst_pin_dpr_pipe_func_SS        clkbuf_leaf_6_clk/A
    PASS clock_slew

4. Open
=======

The skew at FF is 13.6 ps and the worst slew at FF 35.2 ps. The shift mode
uses the same tree and measured the same slews.
