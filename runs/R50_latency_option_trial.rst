.. ----------------------------------------------------------------------------
.. R50_latency_option_trial.rst : the tree's latency option restored, a trial
.. ----------------------------------------------------------------------------

=================================================
R50 The tree's latency option restored, a trial
=================================================

1 Run
=====

R50 is ``make final`` on 4 threads at ``8611f3c`` with one line added to a
copy of the hook folder: the tree builder's latency option, which builds
the SRAM clock pins' planned lead of 40 ps as skew. ``8611f3c`` had removed
the hook file that held that option together with the copying of clock
gates (R48), so R49 builds no lead. The trial was judged at the ECO and
not signed off; its build was lost with its machine, and the figures below
are those noted from its stage reports.

2 Figures
=========

.. code-block:: text

   Stage   Setup   Hold    Area (um2)  SLVT     Tree
   cts     +29.1   -51.1   17,480.7              1,562 buffers, 8 to 11 levels,
                                                 latency 379.3 to 433.8 ps, skew 54.5 ps
   grt     +26.4           17,756.6    15.39%
   eco     +51.1    +2.1   17,806.5    15.28%    106,405 cells

Hold cells: 811 (22 placement, 39 tree, 37 global route, 713 ECO; 127 scan
inputs, 462 D pins, 218 macro pins, 4 mixed), against 1,924 in R49, whose
ECO pads 1,533 macro pins.

3 Decision
==========

The lead brings the hold cells at macro pins from 1,533 to 218, at 36.2 um2
more cell area and 0.9 points more SLVT, with the same setup and hold at the
ECO. Both meet every limit. Release 1.3 keeps R49's flow, which is the one
signed off; the option stands as an open item for the next layout, with
these figures.
