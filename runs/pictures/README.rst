.. ============================================================================
.. README.rst   Layout pictures and the runs that drew them
.. ============================================================================

=================
Layout pictures
=================

Each picture is drawn by ``flow/lib/picture.tcl`` from a routed DEF, without
the supply grid. The pictures and the runs that made them are listed in the
following table.

================  ======  ===========  ==================================================================
Picture           Run     Commit       Command
================  ======  ===========  ==================================================================
dpr_pipe.png      p06     3053a14      ``PICTURE_RESOLUTION=0.4 make picture LEVEL=dpr_pipe STAGE=route``
chixoy_dpr.png    t25     4b4846e      ``PICTURE_RESOLUTION=0.9 make picture LEVEL=chixoy_dpr STAGE=route``
================  ======  ===========  ==================================================================
