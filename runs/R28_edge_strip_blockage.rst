.. ----------------------------------------------------------------------------
.. R28_edge_strip_blockage.rst : M2 and M4 blocked in the edge strips
.. ----------------------------------------------------------------------------

============================================
R28 M2 and M4 blocked under the macros' feet
============================================

1 Cause
=======

R27's remaining overflow lay mostly in the strip between the die's south
edge and the core, under the macro pair at x 119.5 to 136.2 um, which global
route used as a bypass between two channels on M2 and M4.

2 Change (not kept)
===================

Routing blockages on M2 and M4 in the north and south strips under each
macro, on top of R27.

3 Result
========

.. table:: R28 against R27 (flow's own reports)

   ===================================  =======  =======
   Figure                               R27      R28
   ===================================  =======  =======
   Overflow, stage before repair        4        4
   Overflow, stage after repair         4        5
   Overflow, route stage                3        2
   Setup at global route (ps)           +16.9    +11.5
   Setup at the route stage (ps)        +12.3    -7.7
   ===================================  =======  =======

The bypass went to M6 over the same macros (M4 1 and M6 4 tracks after the
repair, M6 2 in the route stage), at their pin edge (x 101.5 to 103.7 um,
y 18 to 28 um), and setup fell. The run was stopped after detailed routing
and the blockages were taken out.
