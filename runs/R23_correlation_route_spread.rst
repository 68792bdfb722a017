.. ----------------------------------------------------------------------------
.. R23_correlation_route_spread.rst : detailed route against its guides
.. ----------------------------------------------------------------------------

=============================================
R23 Detailed route against its guides
=============================================

1 Cause
=======

The estimate prices each net on the layers of its guides. The correlation
check of R21 writes the guided and the drawn length of every layer for
each net, and these show that the detailed router keeps the direction of
the guides but picks its own layer within that direction. Of the wire of
the 9,308 nets over 50 um on the R10 route, 31.4% lies on another layer of
the same direction than its guide, and 2.0% has changed direction. The
table below gives the totals by layer.

.. table:: Wire of the nets over 50 um by layer, R10 route (um)

   =======  =======  =======  =======  =======  =======  =======
   Wire     M2       M3       M4       M5       M6       M7
   =======  =======  =======  =======  =======  =======  =======
   Guided   70,446   121,207  131,212  120,011  208,550  97,299
   Routed   37,052   77,028   115,214  158,376  244,086  111,654
   =======  =======  =======  =======  =======  =======  =======

The moves go both ways: 646 nets have their longest run guided on M4 and
drawn on M6, and 302 the other way. The net ``_000019_``, for one, is
guided on M6 for 38.2 um and drawn on M4 for 43.8 um, inside the same
row of gcells.
Detours are rare. Only 286 nets (3.1%) are drawn more than 5% longer than
their guides.

The share within 15% falls with the part of a net's wire that lies off its
guides' layers, as the next table shows for the fitted values of R22 and
the kit's rules.

.. table:: Share within 15% by wire off the guides' layers, R10 route

   ======================  =====  ========  ==============  ===========
   Wire off guide layers   Nets   Of all    Fitted values   Kit rules
   ======================  =====  ========  ==============  ===========
   under 10%               1,272  13.7%     64.2%           66.4%
   10 to 20%               1,745  18.7%     53.9%           54.7%
   20 to 40%               3,114  33.5%     45.2%           49.3%
   40% and over            3,177  34.1%     21.3%           28.1%
   ======================  =====  ========  ==============  ===========

2 Fix
=====

Three changes were tried, each on the R10 global-route database, with the
route stage's guides. The two route trials ran ``flow/lib/route.tcl`` with
one change each, at 4 threads, and the check then compared the estimates
of R21 and R22 with their extraction.

* The detailed route without timing (``detailed_route -no_timing``), in
  ``build/corr_h3/c_route``, to see whether the router moves nets between
  layers for slack.
* The same, with the 11,669 nets of 40 um or more routed first
  (``-first_nets``), which the router is meant to keep on their guides'
  layers when it routes without timing, in ``build/corr_h3/c_route_first``.
* In the estimate, every horizontal layer priced at the length-weighted
  mean of the fitted M2, M4 and M6 values, and every vertical layer at
  that of M3, M5 and M7, so that a move within one direction costs nothing,
  in ``build/corr_h3/c_direction``.

3 Result
========

None of the three keeps the wire on its guides' layers. The table gives
the share within 15% for each route and estimate, with the wire moved
within a direction and the route's own extracted timing.

.. table:: Wire delay by route and estimate

   ================================  =====  ======  =======  ======  =====  ========  ========  =======
   Route                             Nets   Moved   Setup    Fitted  Rules  WNS (ps)  Hold      Markers
                                                    values                            (ps)
   ================================  =====  ======  =======  ======  =====  ========  ========  =======
   Flow's route (R10)                9,308  31.4%   38.0%    41.3%   45.4%  +18.8     -2.1      0
   Without timing                    9,259  32.7%   41.6%    46.0%   51.0%  -6.2      -2.7      0
   Without timing, long nets first   9,164  31.5%   26.5%    39.2%   44.7%  -2.9      -9.1      0
   ================================  =====  ======  =======  ======  =====  ========  ========  =======

The route without timing moved as much wire between layers and gained 3.6
to 5.6 points, at a cost of 25 ps of setup. Routing the long nets first did
not keep them on their layers either, but spaced them wider, so their
extracted C fell below the estimate (P50 of estimated over extracted C
1.16) and the share fell. The direction-averaged values gave 35.0% on the
flow's route and 39.9% on the route without timing, below the fitted
values, because two thirds of the wire does stay on its guide's layer and
that knowledge is lost.

The nets that keep their guides' layers set the ceiling of an estimate on
guides. Those with under 10% of their wire moved reach 64 to 66% on the
flow's route and 72 to 74% on the route without timing. That is still
below 90%, for the C spread of R22.

4 Open
======

The router's choice of layer within a direction cannot be fixed from the
flow's settings tried here, and the estimate cannot foretell it. The 90%
goal stays missed, best at 45.4% of 9,308 nets with the kit's rules and
41.3% with fitted values on the flow's own route. The overflow of this
global route (672 tracks over 644 gcell edges) is being reduced in the
flow. The check was run once more on the layout that followed (R11),
whose route stage's global route overflows by 412 tracks over 375 edges
(``build/corr_h3/final`` and ``final_fitted``). Its router moved as much
wire, 31.1% within a direction and 2.0% across, and 276 nets (3.1%) were
drawn more than 5% longer than guided. The share was 40.8% of 8,874 nets
with the setup values and 43.9% with the fitted values of R22. Less
overflow did not keep more wire on its guides' layers.

The route trials were judged by the flow's own timing only, not by
sign-off.
