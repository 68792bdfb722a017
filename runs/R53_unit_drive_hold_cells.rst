.. ----------------------------------------------------------------------------
.. R53_unit_drive_hold_cells.rst : hold cells of unit drive, with and without the SRAM clock lead
.. ----------------------------------------------------------------------------

==============================================================
R53 Hold cells of unit drive, with and without the SRAM lead
==============================================================

1 Runs
======

R53 is two layouts of the RTL of release 1.3 (``37da7d7``), each ``make
final`` on 8 threads in a build of its own, side by side, judged at the
ECO and not signed off:

- A: the flow of ``37da7d7`` with hold repair held to BUFx2 in RVT, every
  other buffer barred during it, and the spare groups' delay cell replaced
  by a second BUFx2;
- B: A with the tree builder's latency option restored, which builds the
  SRAM clock pins' planned lead of 40 ps (as in R50).

Both synthesize and place alike; they part at the tree.

2 Figures
=========

Setup and hold in ps on the layout tool's estimate up to the route, and on
sign-off's extraction after the ECO's one round. Area is cell area without
fill, taps and macros.

.. code-block:: text

   Layout  Stage  Setup   Hold    Cells     Area (um2)  SLVT
   A       cts    +33.1   -48.3   105,817   17,493.7     8.56%
   A       grt    +47.0   -47.9   106,016   17,637.9    13.77%
   A       eco    +56.1    +2.2   110,330   17,952.4    13.23%
   B       cts    +34.4   -48.8   105,821   17,542.9     9.09%
   B       grt    +25.2   -55.0   106,209   17,664.5    11.55%
   B       eco    +35.0    +2.2   107,386   17,750.3    11.42%

Global routing overflowed on no layer in either. The ``core_clk`` tree has
1,648 buffers in 9 to 11 levels in A, and 2,063 in 8 to 11 levels in B.

``make hold-cells`` on each build:

.. code-block:: text

   Layout  ECO added  Total   Scan input  D pin  Macro pin  BUFx2   BUFx4
   A           4,314  4,744          121    939      3,684  4,573     171
   B           1,177  1,267          150  1,036         81  1,229      38

The BUFx4 cells stem from the placement, tree and global-route stages,
whose setup repair also mends a few dozen hold ends with buffers of its
own choice; the ECO inserted BUFx2 alone. ``make drives`` found no sub-unit drive cell in either final
layout, and ``make area-by-kind`` gave 93.5 um2 of hold cells in B.

3 Decision
==========

A breaks the limit of 3,500 hold cells: without the lead, the SRAM write
pins need 3,684 cells of BUFx2, where R49 padded 1,533 of them with the
kit's sub-unit delay cells, which give more delay a cell. B meets every
limit with 1,267 hold cells and 17,750.3 um2 of cells. The next layout
takes B's flow.
