.. ----------------------------------------------------------------------------
.. R15_m8_straps.rst : second M8 strap of each rail
.. ----------------------------------------------------------------------------

================================
R15 Second M8 strap of each rail
================================

1 Cause
=======

The first sign-off drop check with the clipped feeds, on R10
(``signoff run signoff/rxd.toml --only power,ir``), read 3.20% on VDD and
2.19% on VSS against 2%. The worst VDD drop lay along the south edge
(22.4 mV at x 286 um, y 3 um) and VSS's along both long edges. Each rail
has an M8 strap only on its own bump rows, 50 um apart, and the lowest VDD
row lies 37 um above the core's south edge, the highest VSS row 27 um below
its north edge. The drop by 25 um square on VDD read 14 to 22 mV below
y = 75 um and 8 to 12 mV elsewhere.

2 Changes
=========

Each rail gets a second M8 strap between its bump rows, VDD 8.5 um and VSS
32.8 um above each 50 um period, about 4 um from the other rail's strap.
These straps carry no bump, and the floorplan writes feed points only on
bump rows. The M9 straps now reach lower, so the VDD pad rows at the south
edge keep all five points. The global-route hold margin went to 10 ps in
the same run.

3 Result
========

No drop figure came of R15: the sign-off drop check on R17, which has the
same grid, stopped before timing because an instance and a net of the new
clock trunk shared a name (R19). The detailed route read -76.9 ps of setup
on a 200 um SRAM read-data wire of pipe 1, left unbuffered from the south
band to its bank mux near the north band, which took 450 ps at SS. R16 was
stopped before it ended, in favour of R17.

.. table:: Stages of R15, flow timing

   ==================  =========  ==============  ==============
   Figure              Tree       Global route    Detailed route
   ==================  =========  ==============  ==============
   WNS (ps)            +34.3      +21.7           -76.9
   Hold WNS (ps)       +8.1       +10.1           +7.7
   Cells               112,538    117,570         117,570
   Overflow (tracks)              15, 19 after    9
                                  repair
   ==================  =========  ==============  ==============
