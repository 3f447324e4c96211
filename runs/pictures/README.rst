.. ============================================================================
.. README.rst   Layout pictures and the runs that drew them
.. ============================================================================

=================
Layout pictures
=================

Each picture is drawn by ``flow/lib/picture.tcl`` from a routed DEF, without
the supply grid. Both come from the release build r2 (a fresh clone of commit
100bd64, ``make signoff THREADS=4``), drawn from its DEF after the ECO. The pictures and the runs that made them are listed in the
following table.

================  ======  ===========  ==================================================================
Picture           Run     Commit       Command
================  ======  ===========  ==================================================================
dpr_pipe.png      r2      100bd64      ``PICTURE_RESOLUTION=0.4 make picture LEVEL=dpr_pipe STAGE=eco``
chixoy_dpr.png    r2      100bd64      ``PICTURE_RESOLUTION=0.9 make picture LEVEL=chixoy_dpr STAGE=eco``
================  ======  ===========  ==================================================================
