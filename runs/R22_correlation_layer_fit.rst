.. ----------------------------------------------------------------------------
.. R22_correlation_layer_fit.rst : layer and via values fitted to extraction
.. ----------------------------------------------------------------------------

=================================================
R22 Layer and via values fitted to extraction
=================================================

1 Cause
=======

The layer values in the setup file were fitted on R09 to extracted totals
against global-route lengths, with no term for vias. Every net has a via
stack at each pin, so the fit put that resistance into the lower layers,
M2 above all, which the short pin wires use. M2 stands at 47.9 ohm/um in
the setup file.

2 Fix
=====

``scripts/fit_rc.tcl`` now writes, for every routed net, the drawn length
on each metal layer and the vias on each cut layer, read from the wire of
the routed database, with the total R and C of its own extraction.
``scripts/fit_rc.py`` fits R per layer and per cut together, and C per
layer, by least squares on the relative error. The Tcl script ran in the
layout tool on the R10 route, with ``STAGE_DIR=build/corr_h3/b_fit`` and
4 threads, and the fit took the 9,412 nets of 50 um and more (753 of them
clock nets):

.. code-block:: text

   python3 scripts/fit_rc.py build/corr_h3/b_fit/nets.tsv --values build/corr_h3/b_fit/wire_values.tcl

   R fit/extracted   1.000 1.000 1.000 (P10 P50 P90)
   C fit/extracted   0.751 0.919 1.208 (P10 P50 P90)
   within 15%        R 100.0%, C 52.2% of nets

The extracted resistance is exactly linear in layer length and via count.
The fitted via values lie within 1.5% of the kit's (17.2, 11.8 and 8.2 ohm),
and M4 to M7 lie near the kit's layer values. M2 is 29.7 ohm/um, not 47.9.
Capacitance is not linear in length, because it depends on the
neighbours. Even on the drawn lengths, a per-layer C lies within 15% of the
extracted total for only 52% of the nets.

The table below sets the fitted values beside those of the setup file and
the kit.

.. table:: Layer values, R in ohm/um and C in fF/um

   =====  =======  =====  =====  =======  =====  =====
   Layer  Setup R  Fit R  Kit R  Setup C  Fit C  Kit C
   =====  =======  =====  =====  =======  =====  =====
   M2     47.9     29.7   46.2   0.250    0.261  0.185
   M3     30.4     31.3   36.3   0.129    0.158  0.154
   M4     23.7     18.0   20.3   0.185    0.195  0.189
   M5     22.1     19.0   19.3   0.162    0.166  0.172
   M6     14.5     11.9   11.9   0.160    0.162  0.176
   M7     18.6     12.5   12.5   0.143    0.143  0.147
   =====  =======  =====  =====  =======  =====  =====

3 Result
========

Each estimate was made on the route stage's guides of R10, as in R21, with
the trial values applied after the global route (``WIRE_VALUES``), since
the global router weighs layers by their resistance and would otherwise
lay other guides. The table gives the share of the 9,308 timed nets over
50 um within 15% of extracted, the percentiles of estimated over extracted
delay, and the share whose total R and C lie within 15%.

.. table:: Wire delay on the R10 route by wire values

   ====================================  ======  =====  =====  =====  =======  =======
   Estimate                              Within  P10    P50    P90    R 15%    C 15%
   ====================================  ======  =====  =====  =====  =======  =======
   Setup values (fitted on R09)          38.0%   0.84   1.16   1.68   49.2%    72.5%
   Fitted values (``b_fitted``)          41.3%   0.73   1.02   1.51   64.9%    70.4%
   Kit extraction rules (``b_rules``)    45.4%   0.71   0.97   1.39   66.2%    82.3%
   Rules and fitted values               45.4%   0.71   0.97   1.39   66.0%    82.3%
   ====================================  ======  =====  =====  =====  =======  =======

The fit removes the bias (P50 1.16 to 1.02) but not the spread. The kit's
extraction rules forecast C from the crowding of the global route and do
better on C, and fitted layer values added to the rules change nothing.
None of the estimates reaches 90%.

4 Per-layer values and the extracted network
============================================

The estimate builds an RC tree from the global route: each segment between
gcell centres gets the R and C of its layer, each layer change a via
resistor, and the pins hang at their gcells. The extraction builds a
network from the drawn wire. The timer takes the delay to each load on
either network in the same way, as the sum along the path from the driver
of each resistance times all the capacitance beyond it.

Per-layer values can make the totals agree, R exactly where the layers
agree, as the fit shows. For a net with one load, the delay then depends
further only on where along the path R and C lie. For a net with several
loads, it depends on the branch points. The resistance on the shared part
of the path to a load carries the capacitance of every branch beyond it.
The global route branches at gcell centres, and the detailed router joins
the loads in its own order, so the shared path and the capacitance beyond
it differ load by load. Per-layer values scale every segment of a layer
alike and cannot move a branch point, so no set of them matches the worst
load of every tree. The nets with nine loads or more reach 34.7% with the
fitted values and 36.5% with the rules, against 42 to 50% for fewer loads.

A wire delay also grows with R times C, so their errors add. Of the nets
whose estimated R and C both lie within 15%, only 63% have their delay
within 15%. With C within 15% for at most 82% of nets (rules) and R for at
most 66%, the 90% goal cannot be met by wire values alone. R23 follows the
cause of the R spread.

5 Proposed values
=================

The fitted values match the extraction's resistance exactly on the drawn
layers and are proposed for the setup file. The vias keep the kit's values.

.. code-block:: tcl

   set layer_rc {
       M2  2.9716e-02 2.6060e-01
       M3  3.1278e-02 1.5847e-01
       M4  1.8032e-02 1.9497e-01
       M5  1.8991e-02 1.6624e-01
       M6  1.1879e-02 1.6194e-01
       M7  1.2510e-02 1.4260e-01
   }
   set signal_wire_rc {2.5929e-02 1.8662e-01}
   set clock_wire_rc  {2.9668e-02 1.5805e-01}

6 Open
======

The fit was repeated on the route of R11 (``build/corr_h3/b_fit_r11``,
8,973 nets). Its R values agree with those above to four figures, but C
moved by up to 16% on a layer (M2 0.218, M4 0.208, M5 0.149 fF/um), so the
capacitance values hold only for the layout that they were fitted on.

The values were measured on the R10 guides only. In the flow they would
change the global route, and so the layout, which was not run. The
estimate from the kit's rules measured higher than any fitted values, but
the flow's targets ask for layer values fitted to the extraction, so the
rules were not proposed.
