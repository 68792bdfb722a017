.. ----------------------------------------------------------------------------
.. R55_release_run.rst : the release run of release 1.4
.. ----------------------------------------------------------------------------

====================================
R55 The release run of release 1.4
====================================

1 Run
=====

R55 is the release run on a clean checkout of ``750c1df``, the commit that
holds R54's record, with an empty build folder, from 09:16 to 10:22 (66
minutes):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff_release

which builds every stage from scratch (9 minutes), runs the whole sign-off
with the release bars, then the project's checks, the wire-delay
correlation, the margin check, the clock figures, the views and their
comparison with the run. Its final DEF and netlist have the content of
R54's (MD5 ``58dbd762…`` and ``0953d86b…``). Two further DRC draws on R54's
build shared the machine with the run's last 50 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  crossings    6 of 6 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 300 s
   PASS  macros       11 of 11 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  electrical   13 of 13 items passed, 795 s
   PASS  parasitics   3 of 3 items passed, 803 s
   PASS  slack        36 of 36 items passed, 811 s
   PASS  corners      11 of 11 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 983 s
   PASS  power        4 of 4 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  routing      5 of 5 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1537 s
   PASS  exceptions   3 of 3 items passed, 3490 s
   PASS  constrained  19 of 19 items passed, 3490 s
   PASS  clocks       16 of 16 items passed, 3490 s
   PASS  sdc          23 of 23 items passed, 3491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rxd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with the rows that R54 wrote
in ``runs/signoff.csv``, 23 of 23 within their bars.

2 Project checks
================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 24007 flops, every bit out after its chain's length
   PASS slvt: 9676 of 110483 cells SLVT (8.8%, at most 25%)
   PASS drives: no sub-unit drive cell among the 110483 standard cells of build/flow/final/rxd.v
   FAIL wire_delay: 49.2% of 9818 nets over 50 um within 15% of extracted (at least 90%)
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +21.0 ps, sign-off +29.7 ps, 8.7 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables

the four checks of ``make checks`` each with its bad case passing. The clock figures and the views'
comparison are those of R54 to the tenth of a picosecond: beyond the two
resets, ``hdr1_data[59]``, ``[60]``, ``[63]``, ``[72]`` and ``cpl_ready``
differ from sign-off by 5.7 to 14.4 ps, and the outputs agree within
1.1 ps. ``make signoff`` therefore ends with a failing status, from the
wire-delay check and the views, both open items with their pending rows.
