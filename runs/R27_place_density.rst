.. ----------------------------------------------------------------------------
.. R27_place_density.rst : lower target density in global placement
.. ----------------------------------------------------------------------------

==================================
R27 Lower placement target density
==================================

1 Cause
=======

On R25, 17 gcell edges overflowed by one track each after the global-route
stage's repair, 12 of them in the middle of the spine (x 172 to 218 um,
y 96 to 133 um), on M2 and M4, where the message unit's logic meets the
clock trunk. Cells fill about a quarter of the rows left between the
macros, and global placement packed the spine to its target density of
0.60.

2 Change
========

Target density 0.50 in both global placements (``place_density`` in the
block's setup).

3 Result
========

.. table:: R27 against R25 (flow's own reports)

   ===================================  =======  =======
   Figure                               R25      R27
   ===================================  =======  =======
   Overflow, stage before repair        15       4
   Overflow, stage after repair         17       4
   Overflow, route stage                18       3
   Hold cells at global route           7,440    7,611
   Cells                                117,975  118,820
   Setup at global route (ps)           +32.7    +16.9
   Setup at the ECO stage (ps)          +36.2    +22.4
   Hold at the ECO stage (ps)           +8.6     +9.4
   ===================================  =======  =======

.. table:: Overflow of R27 by layer (tracks)

   ======================  ====  ====  ====  ====  ====  ====  =====
   Global route            M2    M3    M4    M5    M6    M7    Total
   ======================  ====  ====  ====  ====  ====  ====  =====
   Stage, after repair     2     0     2     0     0     0     4
   Route stage             1     0     2     0     0     0     3
   ======================  ====  ====  ====  ====  ====  ====  =====

The spine no longer overflows. What is left lies in the die's south strip
at the east foot of the macro pair at x 119.5 to 136.2 um (x 135.7, y 0 to
2.3 um), where global route sends nets between two channels below the
macros, and at one spot of the spine (x 214.9, y 130 um). The router left
no marker. The change costs 14 ps of setup at the ECO stage and is kept:
zero overflow was the goal and slack stays positive.
