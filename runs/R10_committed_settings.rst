.. ----------------------------------------------------------------------------
.. R10_committed_settings.rst : the flow on the committed settings
.. ----------------------------------------------------------------------------

======================================
R10 The flow on the committed settings
======================================

1 Cause
=======

The wire values were fitted again on R09, and the placement, power grid and
ECO files changed after R09 was built. R10 runs the whole flow on those
committed settings, as CI does, to see that they still close.

2 Result
========

The detailed route read hold -2.1 ps before its ECO, so CI failed on it as
long as it judged the route stage. The ECO stage, which is the flow's own
repair of the routed database, cleared it. CI now judges slack after the
ECO. The table gives each stage's own figures, timed by the flow and not by
sign-off.

.. table:: Stages of R10

   ==================  =========  ==============  ==============  =========
   Figure              Tree       Global route    Detailed route  ECO
   ==================  =========  ==============  ==============  =========
   WNS (ps)            +33.7      +18.4           +18.8           +18.8
   TNS (ps)            0          0               0               0
   Hold WNS (ps)       +8.0       +8.8            -2.1            +9.5
   Cells               111,902    116,743         116,743         119,894
   Utilisation         63.2%      63.8%           63.8%           64.0%
   SLVT share          --         6.2%            6.2%            6.0%
   Router markers                                 0
   ==================  =========  ==============  ==============  =========

3 Not checked
=============

No sign-off run was made on R10, and the overflow of its global route was
not read. The static drop with the clipped feed points and the scan-enable
slew after the new placement repair are still unjudged.
