.. ----------------------------------------------------------------------------
.. R21_correlation_guides.rst : wire delay estimated on the route's own guides
.. ----------------------------------------------------------------------------

=====================================================
R21 Wire delay estimated on the route's own guides
=====================================================

1 Cause
=======

The correlation check ran a new global route on the routed database that
it judged, so its estimate did not have to lie on the guides that the
detailed router had followed. On a database changed by the ECO, the new
route would differ wherever cells had moved or nets had been split.

2 Fix
=====

The check now runs in two sessions. The first loads the global-route
stage's database (``build/flow/grt/grt.odb``), runs the global route of
``flow/lib/route.tcl`` with the same layer adjustment, and writes each
net's estimated wire delay, its pins and a key of its guides. The second
loads the detailed route (``build/flow/route/route.odb``), extracts it,
matches each net over 50 um by name and pins, and compares the guide key
with the guides stored in the routed database. A net whose pins changed is
counted and skipped, and a net routed on other guides fails the new item
``guides``. The check also writes the guided and routed length of each
layer and the estimated and extracted R and C of each net, and it reads
the sign-off slack through Python, because the layout tool's Tcl has no
JSON package (the old ``package require json`` stopped the check with an
error as soon as a sign-off report existed).

The global route at 4 threads on ``grt.odb`` reproduced the guides of the
route stage, which ran at 8 threads. The routed database holds its guides,
and both lists are equal line for line. The global-route stage's own
database holds the guides of its last, incremental route, which differ.

.. table:: Guides on the R10 layout

   ================================================  =========  ===================
   Guides                                            Count      Nets that differ
                                                                from ``route.odb``
   ================================================  =========  ===================
   Stored in ``route.odb``                           2,426,651  --
   Global route of ``route.tcl`` on ``grt.odb``      2,426,651  0
   Stored in ``grt.odb``                             2,433,080  45,372 of 120,843
   ================================================  =========  ===================

Both the route stage and the check report the same overflow:

.. code-block:: text

   [INFO GRT-9010] 644 gcell edges exceed the adjusted capacity by 672 tracks; all have free tracks.

3 Result
========

The check was run in ``build/corr_h3/a_guides`` by the two commands of
``make correlation``, by hand, with ``THREADS=4``. The earlier check ran in
``build/corr_h3/a_before`` on the same route. The table compares the two.
P10, P50 and P90 are percentiles of estimated over extracted delay.

.. table:: Wire delay of nets over 50 um on the R10 route, setup values

   ============================================  =====  ======  =====  =====  =====
   Estimate                                      Nets   Within  P10    P50    P90
   ============================================  =====  ======  =====  =====  =====
   New global route on ``route.odb`` (before)    9,308  38.0%   0.84   1.16   1.68
   Route stage's guides from ``grt.odb`` (R21)   9,308  38.0%   0.84   1.16   1.68
   ============================================  =====  ======  =====  =====  =====

No net's estimate moved by more than 0.006 ps. The fillers of the route
stage leave the global route alone, so a new route on ``route.odb`` had
already lain on the guides that the detailed router followed. An estimate
made on the ECO's database (``build/corr_h3/bad_guides``) also kept the
guides of every unchanged net, and 132 nets over 50 um had changed pins
there. The old method was therefore not the cause of the miss. The 90%
goal is not reached, and R22 and R23 follow the causes.

.. code-block:: text

   FAIL wire_delay: 38.0% of 9308 nets over 50 um within 15% of extracted (at least 90%); 125 untimed, 0 without an estimate, 0 with changed pins
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +18.4 ps (build/flow/grt/reports/figures.txt), sign-off +30.4 ps (build/corr_h3/signoff_slack/report.json), 12.0 ps apart (at most 25)

The sign-off WNS is that of ``signoff run signoff/rxd.toml --only slack``
on the final layout of R10 (``build/corr_h3/signoff_slack``, 21 minutes).
It passed 36 of 36 items, with setup +30.4 ps (func, SS) and hold +9.3 ps
(func, FF). Note that the global-route WNS of +18.4 ps is timed on the
stage's own incremental route, whose guides differ from the route stage's
for 45,372 nets.

The check fails on both bad inputs in ``tests/cases``: global-route
figures without a WNS, and a second global route of less capacity given as
``WIRE_VALUES``, which moves the estimate off the route stage's guides.

.. code-block:: text

   FAIL wns: cannot compute: global route '' ps, sign-off '30.439' ps
   FAIL guides: 8851 nets over 50.0 um routed on other guides than those estimated on

4 Open
======

The check was not run through make, because make at 4 threads would
rewrite the stage keys and rebuild the layout. The route stage routes the
design anew rather than from the guides of the global-route stage, so the
WNS of that stage is not timed on the route that follows it.
