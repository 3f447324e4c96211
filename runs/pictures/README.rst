.. ============================================================================
.. README.rst   Layout pictures and the runs that drew them
.. ============================================================================

=================
Layout pictures
=================

Each picture is drawn by ``flow/lib/picture.tcl`` from a routed DEF, without
the supply grid. Both come from build r5 (a fresh clone of commit d285274,
``make signoff THREADS=4``), the build of release 1.1, drawn from its DEF
after the ECO. The partition's equals that of build r4 byte for byte.
Those of release 1.0 (build r2) and of r4 are in the history of this
folder. The pictures and the runs that made them are listed in the
following table.

================  ======  ===========  ==================================================================
Picture           Run     Commit       Command
================  ======  ===========  ==================================================================
dpr_pipe.png      r5      d285274      ``PICTURE_RESOLUTION=0.4 make picture LEVEL=dpr_pipe STAGE=eco``
chixoy_dpr.png    r5      d285274      ``PICTURE_RESOLUTION=0.9 make picture LEVEL=chixoy_dpr STAGE=eco``
================  ======  ===========  ==================================================================
