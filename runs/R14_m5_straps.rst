.. ----------------------------------------------------------------------------
.. R14_m5_straps.rst : M5 straps of the two rails apart
.. ----------------------------------------------------------------------------

====================================
R14 M5 straps of the two rails apart
====================================

1 Cause and change
==================

Each M5 strap pair put its VDD and its VSS strap 0.192 um apart, so the
via stacks to the rails of every row fell into one gcell column and cut
M4 there (R13). The two rails' straps now alternate at half the 5.4 um
pitch, so each column carries the vias of every second row.

2 Result
========

The global route overflowed by 15 tracks before repair and 26 after, one
track at each edge, and the route stage's own global route by 9. The
detailed route read +22.5 ps of setup and +9.5 ps of hold, with no router
marker and nothing for the ECO to mend.

.. table:: Stages of R14, flow timing

   ==================  ==============  ==============  =========
   Figure              Global route    Detailed route  ECO
   ==================  ==============  ==============  =========
   WNS (ps)            +21.7           +22.5           +22.5
   Hold WNS (ps)       +12.3           +9.5            +9.5
   Cells               119,290         119,290         119,290
   Overflow (tracks)   15, 26 after    9
                       repair
   ==================  ==============  ==============  =========
