.. ----------------------------------------------------------------------------
.. R09_signoff_and_scan_enable.rst : first full sign-off, scan enable tree
.. ----------------------------------------------------------------------------

==================================================
R09 First full sign-off and the scan enable tree
==================================================

1 Cause
=======

The first full sign-off ran on the final layout of R08
(``build/signoff_full``, 66 minutes). Setup, hold, equivalence, LVS, DRC
and routing passed. Slack failed only on the stale pending row of R07,
under which nothing failed any more. Three other checks failed:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 85 pins over; worst g_pipe[1].u_pipe.stage3_row[2]$_DFF_P_/SE 0.4505 ns (at most 0.32)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   ERROR ir           error drop/VDD: power.sources: ['M9', 38.86, 30.86] lies on no wire of VDD

Both modes hold ``scan_en`` constant by case analysis, and repair leaves a
constant net alone, so the enable reached its 24,000 pins through whatever
buffers synthesis had left. The feed points of a bump pad at the end of an
M9 strap overhang the strap by up to 8 um, and the outline of R08 is
1.6 um taller than the one for which ``signoff/rxd.toml`` was written.

The mutant score is the testbench's and stands in ``signoff/pending``.
Four checks were not judged, because the timing audit of the routed
layout had not ended after 60 minutes: sdc, constrained, exceptions and
clocks. The full run ended with this verdict:

.. code-block:: text

   SIGNOFF FAIL rxd (not signed off): 20 passed; failed: mutants, ir, slack, clocks, electrical, sdc, constrained, exceptions, record

2 Fix
=====

The placement stage lifts the case analysis of ``scan_en`` while it repairs
design rules, so the enable gets its own buffer tree. The floorplan's feed
writer drops points beyond a strap's reach, and the power sources in
``signoff/rxd.toml`` were written again from it (147 points on VDD, 168 on
VSS). The stale pending row for hold was removed, since nothing failed
under it.

3 Result
========

The table below compares the two layouts. Sign-off figures are from
``signoff run``, stage figures from each stage's ``figures.txt``.

.. table:: R08 against R09

   ==========================  =========  =========
   Figure                      R08        R09
   ==========================  =========  =========
   Setup at placement (ps)     +44.5      +40.3
   Setup after tree (ps)       +37.7      +38.3
   Setup at global route (ps)  +20.8      +28.4
   Setup, routed (ps)          +17.9      +34.3
   Hold, routed (ps)           +5.2       +3.0
   Setup after ECO (ps)        +17.7      +34.2
   Hold after ECO (ps)         +9.8       +9.0
   Cells after ECO             122,831    123,675
   Cell area (um2)             18,814     18,854
   Router markers              0          0
   Sign-off setup, SS (ps)     +32.6      +38.5
   Sign-off hold, FF (ps)      +8.8       +8.8
   ==========================  =========  =========

4 Correlation and margins
=========================

The margin check (``make check-margins``) passed on the tree reports of
R08 against the full sign-off, and on those of R09 against its sign-off
timing run: no endpoint that met its margin after the tree fails in any of
the six tables of both modes.

.. code-block:: text

   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables

The correlation check fails. Global-route WNS and sign-off lie 11.8 ps
apart on R08 (+20.8 against +32.6 ps) and 10.1 ps apart on R09 (+28.4
against +38.5 ps), within the 25 ps. Wire delay per
net does not hold. The first fit, over nets of 10 um and more, put the
resistance of vias and pin access into the per-micron values, so a 50 um
net was estimated at twice its extracted resistance:

.. code-block:: text

   EST _000040_ R=2002.86 C=13.27 fF      (estimate from global route)
   EXT _000040_ R=1004.06 C=10.08 fF      (extracted)

A refit over nets of 50 um and more (now in the setup file) changed the
values little. The table below gives the share of the 9,252 nets over
50 um of R09 whose estimated delay lies within 15% of extracted, and the
ratio of estimated to extracted delay at the 10th, 50th and 90th
percentile.

.. table:: Wire delay, estimated against extracted, R09 route

   ====================================  ======  =====  =====  =====
   Estimate                              Within  P10    P50    P90
   ====================================  ======  =====  =====  =====
   Fit over nets of 10 um (R07 values)   34.6%   0.84   1.18   1.64
   Fit over nets of 50 um (R09 values)   37.9%   0.80   1.13   1.62
   Layout tool's rule-based estimate     45.8%   0.67   0.95   1.33
   ====================================  ======  =====  =====  =====

The first row was measured on R08. The spread, not the mean, misses the
target, so no single set of layer values can reach 90%. The estimate
follows the global route's layers, while the detailed route moves long
nets between layers and adds detours. The miss stands in
``signoff/pending``.

Both checks fail on their bad inputs in ``tests/cases``: the margin check
on a sign-off table with one late endpoint that met its margin after the
tree, and the correlation check on global-route figures without a WNS.

.. code-block:: text

   FAIL margins: 1 endpoints met their margin after the tree and fail at sign-off, in 1 tables
   FAIL wns: cannot compute: global route '' ps, sign-off '' ps

The hand-off views of R09 were written, each corner in a session of its
own, from the constraints without the driving cell: an abstract LEF and a
timing view at SS and at FF (``build/flow/views``). The clock to
``res0_valid`` reads 604 ps at SS and 352 ps at FF, clock insertion
included. The SPEF, SDC, netlist, DEF and GDS stand in
``build/flow/final``.

The buffered enable halved the slew misses, but 45 SE pins still exceed
the limit, and the worst rose slightly:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 45 pins over; worst g_pipe[1].u_pipe.stage3_row[2]$_DFF_P_/SE 0.4666 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

The enable is repaired at placement only, on estimated wires. The next
run should lift its case analysis for a repair of design rules after
global route as well.

5 Open
======

The R09 layout was built with the R08 layer values. The R09 values in the setup file were not yet run through the
flow.
