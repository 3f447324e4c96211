.. ============================================================================
.. t07_port_buffers.rst   Run t07: new spine RTL and port buffers in the ECO
.. ============================================================================

=================================================
Run t07: new spine RTL, port buffers, GDS merge
=================================================

1. Cause
========

The PHV pin stations now load their data registers through enables, not
clock gates, so the top was built again from synthesis on the partition's
views and final files of run p06 (insertion delay 206.2 ps at SS). Two
further faults of run t06 were addressed in the same run:

* The GDS merge stopped on an empty ``dpr_pipe`` cell, since it read
  neither the partition's LEF nor its GDS. It now reads both from the top's
  own copy of the partition files.
* Sign-off's port-buffer rule failed on ``bo0_credit``, ``bo1_credit`` and
  ``phv3_valid``. The timing repairs remove port buffers (at place and at
  cts in t06), so the ECO stage now puts a buffer back at every switching
  port that lacks one, at its pin, and held every port buffer by
  ``dont_touch`` against its own repair.

2. Results
==========

The floorplan is unchanged (die 371.520 x 408.240 um, aspect 0.910). The
clock tree put the 17 root branches at 502.0 to 525.8 ps and the spine
14.0 ps before the partitions. One port had lost its buffer in this run
(``phv1_valid``), and the ECO put it back::

    eco: port buffer port_phv1_valid51951 for phv1_valid
    eco: 1 port buffers inserted, 4578 held

The GDS merge wrote ``chixoy_dpr.gds`` (227 MB) with the four copies of
``dpr_pipe``, whose cell holds the partition's layout, and with the
standard cells read once (``INVx1_ASAP7_75t_R`` 51 shapes, as in the kit).

The routed top missed setup on 538 endpoints, 364 of them behind
``phv1_valid``, whose new buffer the ``dont_touch`` held at ``BUFx4``::

    phv1_valid (in)                      788.0
    port_phv1_valid51951/Y (BUFx4_R)     836.0   48.0 ps
    rebuffer14049/Y (BUFx12f_SL), fo 46  982.0
    _44882_/Y (AO331x1_SL)              1030.7
    hold17451, hold17452, hold51705     1080.9   three hold buffers on D
    u_phv1_pin.main_data[140]/D         slack -13.1 ps

The enable of every data register of a pin station now follows its
``phv<p>_valid`` through a fanout tree, so these inputs carry the spine's
longest port paths, which the hold buffers on the shared D pins lengthen.

3. Open
=======

The ``dont_touch`` on the port buffers kept the repair from sizing them.
Run t08 lets the repair size them and keeps them instead by a setup repair
that removes no buffer.
