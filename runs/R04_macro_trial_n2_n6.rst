.. ----------------------------------------------------------------------------
.. R04_macro_trial_n2_n6.rst : macro placement at two and six pipes
.. ----------------------------------------------------------------------------

=========================================
R04 Macro placement at N = 2 and N = 6
=========================================

1 Cause
=======

The pipe count is accepted from 2 to 6, and the floorplan script must place
the macros of any of them by query. The RTL was synthesized at
``PIPES=2`` and ``PIPES=6`` and taken through ``make floorplan`` with
``BUILD=build/flow/pipes2`` and ``build/flow/pipes6``, with the floorplan
script of R06 (core margin, stack gap, 10.4% cell growth).

2 Result
========

Both floorplans were built without a warning. The table below gives the
outline, the bands and the result of the floorplan check on the floorplan
DEF. The check was run before placement, so the chains are not yet
stitched and that item fails in every row.

.. table:: Macro placement by pipe count

   ====  ======  =======  ================  =======  =========  =======  ===========
   N     Macros  Cells    Core (um)         Pairs a  Spine row  Channel  Utilisation
                                            band     macros     (um)     at floorplan
   ====  ======  =======  ================  =======  =========  =======  ===========
   2     28      75,151   350.78 x 219.24   6        0          14.96    61.3%
   4     36      90,932   381.89 x 238.68   7        0          14.96    61.1%
   6     46      106,213  419.90 x 262.44   8        4          14.96    61.0%
   ====  ======  =======  ================  =======  =========  =======  ===========

At N = 2 each band holds one pipe, its eight target-context macros and two
stacked SRQ slots, with the two message-context macros as the middle pair.

At N = 6 the outline is 420 um wide, so each band holds eight pairs rather
than seven. The bands take the 18 target-context and 4 message-context
macros and 20 of the 24 SRQ macros, stacked in pairs. The remaining 4 SRQ
macros form two facing pairs, 42 um tall, centred in the spine. All 24 SRQ
macros in one such row would need 12 pairs, or 592 um, against a core of
420 um, so the spine row takes only what the bands cannot hold.

3 Not checked
=============

Neither trial was placed or timed, and the power grid over the spine row was
not judged. At N = 6 the utilisation at the floorplan reads 61.0%, just under
the check's lower bound, before any buffer is added.
