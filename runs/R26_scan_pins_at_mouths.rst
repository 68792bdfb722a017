.. ----------------------------------------------------------------------------
.. R26_scan_pins_at_mouths.rst : core scan pins moved to the channel mouths
.. ----------------------------------------------------------------------------

========================================
R26 Core scan pins at the channel mouths
========================================

1 Cause
=======

R20's tightest gcells lay at the foot of the south band, near the scan pins
of chains 3 and 4, and most core scan pins stand under a south-band macro,
whose blockage leaves only the strip below it to reach a channel.

2 Change (not kept)
===================

Each core chain's scan input and output went to the channel mouth nearest
its point under the slice, outside the ring window, 0.864 um apart, on the
grid of R25.

3 Result
========

.. table:: R26 against R25 (flow's own reports)

   ===================================  =======  =======
   Figure                               R25      R26
   ===================================  =======  =======
   Overflow, stage before repair        15       17
   Overflow, stage after repair         17       54
   Overflow, route stage                18       20
   Hold cells at global route           7,440    8,779
   Setup at the ECO stage (ps)          +36.2    +17.7
   ===================================  =======  =======

The tightest gcells stayed where they were, at the west pin edge of the
256x128 macro at x 101.8 um (x 101.5 to 103.7, y 4.6 to 10.3 um): that
overflow comes from the macro's own pins, not from the scan pins. The
chains grew longer and took more hold cells. The pins went back under
their slices.
