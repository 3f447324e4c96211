.. ============================================================================
.. r2_cell_mix.rst   Cells of both levels on the release 1.0 layouts
.. ============================================================================

==================================================
Release 1.0: cells of both levels by function
==================================================

1. Run
======

A clean build of commit 7862c4e, whose stage inputs are those of release
build r2, was made with ``make LEVEL=chixoy_dpr THREADS=4 views`` after
``make LEVEL=dpr_pipe THREADS=4 views``. It gave the cell counts and cell
areas of r2 at both levels (68,838 cells and 10,622.9 um2 in the partition,
76,808 and 10,150.7 um2 at the top). Each stage's database was then counted
by ``make LEVEL=dpr_pipe cell_mix`` and ``make LEVEL=chixoy_dpr cell_mix``,
whose register classes follow each level's units. Every instance was
classified, and each stage's total equals that stage's report
(``synth/cells.rpt``, ``reports/STAGE.figures``). Hardened blocks (the
partitions at the top, the 21 SRAMs in the partition), taps and fill are
listed but not counted among the cells, as in the flow's reports.

2. Partition
============

The following table gives the partition's cells at each stage and the cell
area of the final layout. It was written by ``flow/lib/cell_mix_table.tcl``.

============================================  =====  =====  =====  =====  =====  =====  =========  =======
Class                                         synth  place  cts    route  eco    final  final um2  final %
============================================  =====  =====  =====  =====  =====  =====  =========  =======
PHV input registers (u_phv_input)             584    584    584    584    584    584    212.9      0.8
Row read registers (u_row_read)               1024   1024   1024   1024   1024   1024   377.8      1.5
Crossbar lane registers (u_crossbar)          1760   1760   1760   1760   1760   1760   648.2      2.6
Alignment registers (u_align)                 282    282    282    282    282    282    102.8      0.4
Staging registers (u_staging)                 537    537    537    537    537    537    195.7      0.8
Burst output registers (u_burst_out)          537    537    537    537    537    537    195.7      0.8
Beat control registers (u_beat_control)       129    129    129    129    129    129    47.0       0.2
Beat plan registers (u_beat_plan)             3528   3528   3528   3528   3528   3528   1286.0     5.1
Stream plan registers (u_stream_plan)         967    967    967    967    967    967    352.5      1.4
Walk registers (u_walk)                       1580   1580   1580   1580   1580   1580   575.9      2.3
Graph fetch registers (u_fetch)               1317   1317   1317   1317   1317   1317   480.0      1.9
Configuration registers (u_config)            596    596    596    596    596    596    217.3      0.9
Bank and credit registers (u_bank, u_credit)  10     10     10     10     10     10     3.6        0.0
Memory wrapper registers (u_ram, u_graph)     0      0      0      0      0      0      0.0        0.0
Reset synchronizer                            0      0      0      0      0      0      0.0        0.0
Other flops                                   0      0      0      0      0      0      0.0        0.0
Scan lockup latches                           0      0      0      0      0      0      0.0        0.0
Clock gates                                   0      0      0      0      0      0      0.0        0.0
Logic: inverters at flop pins                 10019  9932   9798   9776   9768   9768   447.2      14.2
Logic: other gates                            32953  32994  32890  32863  32871  32871  4274.3     47.8
Logic rebuilt by setup repair                 0      0      272    342    342    342    35.6       0.5
Tie cells                                     2      1158   1158   1158   1158   1158   50.7       1.7
Port buffers                                  0      1190   1189   1189   1193   1193   103.0      1.7
Channel repeaters of the west ports           0      0      0      0      0      0      0.0        0.0
Design repair buffers (slew, load, length)    0      31     12     15     15     15     1.4        0.0
Setup repair buffers                          0      6718   6890   7190   7190   7190   625.4      10.4
Hold buffers                                  0      0      1440   1986   2895   2895   244.8      4.2
Clock tree buffers                            0      0      555    555    555    555    145.1      0.8
Clock delay buffers                           0      0      0      0      0      0      0.0        0.0
Unclassified                                  0      0      0      0      0      0      0.0        0.0
Partitions and memories (hardened blocks)     21     21     21     21     21     21     5479.6     -
Tap and end cells                             0      6775   6775   6775   6775   6775   197.6      -
Fill and decap cells                          0      0      0      69696  69558  69558  6342.8     -
Cells (partitions, taps and fill apart)       55825  64874  67055  67925  68838  68838  -          100.0
============================================  =====  =====  =====  =====  =====  =====  =========  =======

The flow adds 13,013 cells to the 55,825 of synthesis. Placement adds
9,049: 1,190 port buffers, 6,718 setup repair buffers of the timing-driven
placement and 1,156 tie cells, of which 1,088 tie the write-mask pins of the
17 container SRAMs one pin a cell. The clock tree stage adds 555 clock
buffers and 1,440 hold buffers on placement estimates, the route stage 546
hold buffers on global routes with the router's padding, and the ECO 909
hold buffers at a hold margin of 10 ps. Setup repair buffers (7,190) and
hold buffers (2,895) are the two largest classes that the flow adds.

3. Top
======

The following table gives the top's cells by the same classes.

===============================================  =====  =====  =====  ======  ======  ======  =========  =======
Class                                            synth  place  cts    route   eco     final   final um2  final %
===============================================  =====  =====  =====  ======  ======  ======  =========  =======
PHV station registers at the pins (u_phvN_pin)   4548   4548   4548   4548    4548    4548    1657.7     5.9
PHV station registers, inner (u_phvN_inner)      4548   4548   4548   4548    4548    4548    1657.7     5.9
Burst station registers at the pins (u_boN_pin)  2152   2152   2152   2152    2152    2152    784.4      2.8
Burst station registers, inner (u_boN_inner)     2152   2152   2152   2152    2152    2152    784.4      2.8
Credit station registers (u_creditN_*)           8      8      8      8       8       8       2.9        0.0
Configuration station registers (u_cfgN)         316    316    316    316     316     316     115.2      0.4
Configuration bridge registers (u_cfg_bridge)    89     89     89     89      89      89      32.4       0.1
AXI4-Lite slave registers (u_axi_slave)          111    111    111    111     111     111     40.5       0.1
Reset synchronizers and tree                     23     23     23     23      23      23      8.2        0.0
Other flops                                      0      0      0      0       0       0       0.0        0.0
Scan lockup latches                              0      48     48     48      48      48      10.5       0.1
Clock gates                                      16     16     16     16      16      16      4.2        0.0
Logic: inverters at flop pins                    13744  13578  13491  12190   12176   12176   536.3      15.9
Logic: other gates                               9620   9786   9394   10687   10701   10701   1133.0     13.9
Logic rebuilt by setup repair                    0      0      519    533     533     533     66.6       0.7
Tie cells                                        0      0      0      0       0       0       0.0        0.0
Port buffers                                     0      3316   3134   2979    2981    2981    223.0      3.9
Channel repeaters of the west ports              0      290    290    290     290     290     29.6       0.4
Design repair buffers (slew, load, length)       0      833    762    12884   12884   12884   1012.5     16.8
Setup repair buffers                             0      7716   8992   8271    8271    8271    727.9      10.8
Hold buffers                                     0      0      6655   13211   14295   14295   1181.4     18.6
Clock tree buffers                               0      4      630    630     630     630     138.5      0.8
Clock delay buffers                              0      0      36     36      36      36      3.7        0.0
Unclassified                                     0      0      0      0       0       0       0.0        0.0
Partitions and memories (hardened blocks)        4      4      4      4       4       4       105763.6   -
Tap and end cells                                0      6288   6288   6288    6288    6288    183.4      -
Fill and decap cells                             0      0      0      167695  167548  167548  33605.3    -
Cells (partitions, taps and fill apart)          37327  49534  57914  75722   76808   76808   -          100.0
===============================================  =====  =====  =====  ======  ======  ======  =========  =======

The flow adds 39,481 cells to the 37,327 of synthesis. Placement adds 3,316
port buffers, 290 channel repeaters, 7,716 setup repair buffers and 833
design repair buffers; the clock tree stage 662 clock cells and 6,655 hold
buffers on placement estimates; the route stage 12,122 design repair
buffers and 6,556 hold buffers; the ECO 1,084 hold buffers. Three classes
make up 35,450 of the added cells: hold buffers (14,295), design repair
buffers (12,884) and setup repair buffers (8,271).

4. Causes
=========

The route stage's design repair (``logs/route.log`` of the top)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0037] Found 502 long wires.
    [INFO RSZ-9972] Found 13002 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13221 buffers in 12995 nets.

One net broke a slew limit. The rest answer the router's cure for nets into
and over hardened blocks that switching neighbours could slow, and its cut
of long nets, which no limit of the specification, the constraints or the
libraries sets and which sign-off does not time. Hold was repaired first on
placement estimates (6,655 buffers at the top, 1,440 in the partition),
whose spread over extraction at FF reaches 17.9 ps at the top for one end in
a hundred, and then on global routes with the router's padding of ends
that meet hold narrowly (RSZ-9495). At the top, 3,924 of the hold buffers
of run t31, which has the same chains, sit on scan links, every one between
flops of two clock leaves (``runs/chixoy_dpr/t30_t33_recovery.rst``).

5. Not run
==========

No sign-off was run on this build; its layouts equal those of r2 in cell
count and cell area, and r2's sign-off is recorded in
``runs/release_1.0.rst``.
