.. ----------------------------------------------------------------------------
.. R13_fresh_route.rst : route stage back on a fresh global route
.. ----------------------------------------------------------------------------

=======================================
R13 Route stage on a fresh global route
=======================================

1 Cause and change
==================

R12 routed on the global-route stage's saved guides and lost 84 ps of
setup. R13 is R12 with the route stage's own global route restored.

2 Result
========

The detailed route read +37.6 ps of setup and +8.6 ps of hold, with no
router marker, and the ECO found nothing to mend. The route stage's global
route overflowed by 18 tracks. Every overflowing edge lay on an M5 strap
column (x = 175.3, 202.3, 213.1 and 218.5 um), where the via stacks from
the M2 rails to the M5 straps cut M4 tracks at every row.

.. table:: Stages of R13, flow timing

   ==================  ==============  ==============  =========
   Figure              Global route    Detailed route  ECO
   ==================  ==============  ==============  =========
   WNS (ps)            +20.7           +37.6           +37.6
   Hold WNS (ps)       +14.1           +8.6            +8.6
   Cells               114,850         114,850         114,850
   Overflow (tracks)   29              18
   ==================  ==============  ==============  =========
