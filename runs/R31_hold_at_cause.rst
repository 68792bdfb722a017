.. ----------------------------------------------------------------------------
.. R31_hold_at_cause.rst : scan chains by leaf and hold mended in the ECO
.. ----------------------------------------------------------------------------

====================================================
R31 Scan chains by leaf, hold mended once in the ECO
====================================================

1 Cause
=======

The release 1.0 layout (R29) holds 13,975 hold cells, 11.8% of its cells.
``make hold-cells`` on that build counts them by stage and by the end that
each one pads, traced through buffers and inverters.

.. table:: Hold cells of R29

   ============  =======  ==============  =======
   Stage         Added    End class       Cells
   ============  =======  ==============  =======
   Placement     23       Scan input      9,868
   Clock tree    6,298    D pin           2,038
   Global route  7,654    Macro pin       1,286
   Route, ECO    0        Port, other     3
   --            --       Mixed           780
   ============  =======  ==============  =======

Three causes stand behind them.

- The chains were stitched by location after global placement, before the
  tree. Neighbours in a chain then hang on different leaves, and a shift
  path between two leaves pays the 5% derates on the clock paths that the
  two flops do not share, 10 ps or more at FF, on top of their skew.
- Hold was mended twice: to 8 ps after the tree and to 16 ps at global
  route, because the global route's estimate drifted from sign-off by up
  to 11.2 ps at the 8,482 ends within 25 ps of their hold (R29). The ECO's
  own view of hold read within 0.05 ps of sign-off at its 20 worst ends.
- The layout tool's hold repair also pads ends that meet the margin when it
  judges them narrow, which tripled the count (section 2.2).

2 Trials
========

Every trial started from R29's placement and netlist. Trials ran at 5 to 8
threads, and the whole flow from the tree on took about 7 minutes.

2.1 Chain order after the tree
------------------------------

The table counts the ends with less than 8 ps of hold after the tree,
before any hold repair, and gives the placed wire length after the tree.
R29's tree stage, with its chains stitched by location, found 3,597 such
ends of all classes.

.. table:: Chain orders after the tree

   ====================================================  =========  ==========  ==========  ===============
   Order within each chain's slice                       Scan ins   D pins      Macro pins  Wire (um, HPWL)
   ====================================================  =========  ==========  ==========  ===============
   R29, by location, before the tree                     --         --          --          1,431,992
   Bands of 4 ps of fast-corner arrival, latest first    1,435      333         205         1,501,562
   Bands of 8 ps                                         2,022      361         209         1,494,199
   Windows of 50 flops, by leaf within each window       516        361         203         1,465,106
   Windows of 100 flops                                  255        365         201         1,476,123
   Windows of 200 flops                                  140        367         201         1,495,247
   Leaf by leaf, flops of a leaf by y                    54         373         218         1,496,157
   Leaf by leaf, flops of a leaf nearest first (kept)    157        369         212         1,462,620
   ====================================================  =========  ==========  ==========  ===============

Ordering by clock arrival alone left most shift paths between leaves.
Keeping each leaf's flops together removed nearly all, and taking them
nearest first halved the wire that the new order added, for 103 more scan
inputs under 8 ps. The D pins and macro pins do not depend on the order:
the D pins are mostly input-port registers (section 4).

2.2 Hold repair
---------------

On one global-route database with the chains in bands of 4 ps and no hold
repair, the repair was run with a margin of 8 ps in five ways. All five
left every end at or above 8 ps.

.. table:: Hold repair at 8 ps on one database (2,187 ends under the margin)

   ==================================================  =======
   Repair                                              Cells
   ==================================================  =======
   As in release 1.0                                   7,297
   Ends aimed exactly at the margin                    7,297
   Kit's delay cells freed                             8,029
   Ends that miss only                                 2,904
   Ends that miss only, delay cells freed (kept)       2,239
   ==================================================  =======

2.3 Where hold is mended
------------------------

.. table:: Hold cells of whole trial flows

   ==================================================  ==========  =======  =========  ==============
   Trial                                               At global   In the   All        Cell area
                                                       route       ECO      stages     (um2)
   ==================================================  ==========  =======  =========  ==============
   A: bands of 4 ps, 8 ps at global route, 2 ps ECO    7,232       2,122    9,480      18,193
   B: bands of 4 ps, ECO alone at 2 ps                 0           5,922    6,048      17,910
   C: leaf by leaf, ECO alone at 1 ps, ends that       4           458      541        17,482
   miss only, delay cells, one round
   ==================================================  ==========  =======  =========  ==============

Trial C is trial D50 of R32, whose record gives its overflow by layer:
5 tracks after the global-route stage's repair (M2 3, M3 1, M4 1) and 5 in
the route stage (M2 2, M4 2, M6 1). The hold cells had not caused it.

Trial C's ECO read -0.9 ps of hold on its own extraction after routing the
new cells: the repair times the cells' new wires by estimate until they are
routed. A second round on that extraction mends what is left. With 1 ps and
two rounds, sign-off read +0.3 ps on the R32 trial layout where the second
round read +1.1 ps, so the margin became 2 ps.

3 Change
========

- ``scan_restitch`` in ``flow/lib/scan.tcl`` stitches the chains again
  after the tree, leaf by leaf, removes the cells that drove only the old
  links, and repairs the new links' wire length. Synchronisers keep their
  order. ``make scan-shift`` passes on the result: 16 chains, 23,920 flops.
- No hold repair after the tree or at global route. The ECO mends hold in
  two rounds, at 2 ps, on ends that miss, with the kit's HB delay cells
  freed for that repair alone.

4 What is left
==============

The D pins that need padding are mostly input-port registers: a port's
minimum delay counts from the clock's mean arrival with the early derate,
and the register's own clock comes with the late one, about 40 ps later at
SS. The port budgets stay, so these stay padded. The first flop of each of
the 16 chains meets the same on its scan input.
