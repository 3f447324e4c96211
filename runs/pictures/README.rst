.. ============================================================================
.. README.rst   Layout pictures and the runs that drew them
.. ============================================================================

=================
Layout pictures
=================

Each picture is drawn by ``flow/lib/picture.tcl`` from a routed DEF, without
the supply grid. Both come from build r4 (a fresh clone of commit b5f9878,
``make signoff THREADS=4``), the candidate of release 1.1, drawn from its
DEF after the ECO. Those of release 1.0 (build r2) are in the history of
this folder. The pictures and the runs that made them are listed in the
following table.

================  ======  ===========  ==================================================================
Picture           Run     Commit       Command
================  ======  ===========  ==================================================================
dpr_pipe.png      r4      b5f9878      ``PICTURE_RESOLUTION=0.4 make picture LEVEL=dpr_pipe STAGE=eco``
chixoy_dpr.png    r4      b5f9878      ``PICTURE_RESOLUTION=0.9 make picture LEVEL=chixoy_dpr STAGE=eco``
================  ======  ===========  ==================================================================
