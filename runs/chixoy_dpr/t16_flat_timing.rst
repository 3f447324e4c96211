.. ============================================================================
.. t16_flat_timing.rst   Flat timing of both levels on run t16
.. ============================================================================

===============================================
Run t16: flat timing of both levels, PASS
===============================================

1. Run
======

Run t16 rebuilt the top in ``build/chixoy_dpr`` from the committed scripts
of commit d33708c (the grid of run t15 and fill in every row), with
``make views LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=6``, on the
partition of run p06. Its flow figures equal those of the scratch run t15:
77,864 cells, setup 0.0 ps and hold +8.8 ps after the ECO, 0 router
violations. Flat timing read both levels' final netlists and SPEF (each
partition copy by ``read_spef -path``) by ``make -k flat_timing
LEVEL=chixoy_dpr PARTITION_BUILD=0``.

2. Results
==========

Every mode and corner passes. The read slack of each bank, setup and hold
in ps at SS in ``func``, is equal in the four placements, since the read path
lies inside the partition:

::

    bank       u_pipe0          u_pipe1          u_pipe2          u_pipe3         
    0          379.9/161.1      379.9/161.1      379.9/161.1      379.9/161.1     
    1          363.5/163.0      363.5/163.0      363.5/163.0      363.5/163.0     
    2          384.4/161.4      384.4/161.4      384.4/161.4      384.4/161.4     
    3          388.5/162.2      388.5/162.2      388.5/162.2      388.5/162.2     
    4          393.6/164.8      393.6/164.8      393.6/164.8      393.6/164.8     
    5          390.8/159.7      390.8/159.7      390.8/159.7      390.8/159.7     
    6          401.6/157.0      401.6/157.0      401.6/157.0      401.6/157.0     
    7          393.2/154.3      393.2/154.3      393.2/154.3      393.2/154.3     
    8          403.2/170.2      403.2/170.2      403.2/170.2      403.2/170.2     
    9          394.0/170.5      394.0/170.5      394.0/170.5      394.0/170.5     
    10         395.9/158.1      395.9/158.1      395.9/158.1      395.9/158.1     
    11         394.7/159.8      394.7/159.8      394.7/159.8      394.7/159.8     
    12         405.5/159.2      405.5/159.2      405.5/159.2      405.5/159.2     
    13         405.0/158.2      405.0/158.2      405.0/158.2      405.0/158.2     
    14         405.5/166.0      405.5/166.0      405.5/166.0      405.5/166.0     
    15         396.7/165.5      396.7/165.5      396.7/165.5      396.7/165.5     
    16         347.0/184.2      347.0/184.2      347.0/184.2      347.0/184.2     

The figures, as printed::

    flat_setup_wns_ps_func_SS                    0.00
    flat_setup_tns_ps_func_SS                    0.00
    flat_hold_wns_ps_func_SS                     14.54
    flat_hold_tns_ps_func_SS                     0.00
    flat_read_slack_ps_u_pipe0_func_SS           347.0
    flat_read_slack_ps_u_pipe1_func_SS           347.0
    flat_read_slack_ps_u_pipe2_func_SS           347.0
    flat_read_slack_ps_u_pipe3_func_SS           347.0
    PASS flat_timing
    flat_setup_wns_ps_shift_SS                   493.46
    flat_setup_tns_ps_shift_SS                   0.00
    flat_hold_wns_ps_shift_SS                    17.69
    flat_hold_tns_ps_shift_SS                    0.00
    PASS flat_timing
    flat_setup_wns_ps_func_FF                    131.28
    flat_setup_tns_ps_func_FF                    0.00
    flat_hold_wns_ps_func_FF                     8.79
    flat_hold_tns_ps_func_FF                     0.00
    flat_read_slack_ps_u_pipe0_func_FF           386.3
    flat_read_slack_ps_u_pipe1_func_FF           386.3
    flat_read_slack_ps_u_pipe2_func_FF           386.3
    flat_read_slack_ps_u_pipe3_func_FF           386.3
    PASS flat_timing
    flat_setup_wns_ps_shift_FF                   591.56
    flat_setup_tns_ps_shift_FF                   0.00
    flat_hold_wns_ps_shift_FF                    8.79
    flat_hold_tns_ps_shift_FF                    0.00
    PASS flat_timing

Run t08 had missed func setup by 0.38 ps on the north inputs; t16 meets it
with no margin (0.00 ps).
