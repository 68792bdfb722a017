.. ----------------------------------------------------------------------------
.. R01_check_bad_case.rst : floorplan check on a bad floorplan
.. ----------------------------------------------------------------------------

=============================================
R01 Floorplan check on a deliberately bad DEF
=============================================

1 Cause
=======

The floorplan and scan check in ``scripts/check_floorplan.tcl`` must fail on
a layout that breaks its targets. ``tests/cases/floorplan_bad.def`` is such a
layout. Its core is square, three 256x128 macros stand in it, two facing
each other across 10 um and the third with its pins towards the back of its
neighbour, and four pins are misplaced: ``hdr0_valid`` on the north edge,
``hdr0_data[1]`` below ``hdr0_data[0]`` and ``cpl_ready`` on M8.

2 Run
=====

The check was run as ``make check-floorplan
CHECK_DEF=tests/cases/floorplan_bad.def``. It printed the lines below and
exited with 1, so make stopped with an error.

.. code-block:: text

   FAIL outline: core 200.02 x 200.02 um, aspect 1.000 with west and east short
   FAIL utilisation: 10.5% of the core by cells, taps and macros
   FAIL slvt_share: 0 of 0 cells SLVT (0.0%)
   FAIL macro_orientation: u_facing_back faces the back of u_narrow_east
   FAIL macro_channels: u_narrow_west has 10.01 um before its pins; u_narrow_east has 10.01 um before its pins
   PASS macro_keep_out: no cell within 0.5 um of a macro
   FAIL pin_sides: 27 faults, as hdr0_valid on north, not west; no port hdr1_valid; no port hdr1_data
   FAIL pin_order: 2 faults, as hdr0_data[0] before hdr0_valid on the west edge; hdr0_data[1] before hdr0_data[0] on the west edge
   FAIL signal_layers: cpl_ready on M8
   FAIL scan_chains: 0 good chains, no scan_in[0]; no scan_in[1]; no scan_in[2]; no scan_in[3]
   floorplan check: 1 passed, 9 failed

3 Result
========

Every planted fault was found. The following table sets each item against
the fault behind it.

.. table:: Items and planted faults

   ====================  =============================================  ========
   Item                  Fault                                          Verdict
   ====================  =============================================  ========
   outline               square core                                    FAIL
   utilisation           three macros, no cells                         FAIL
   macro_orientation     pins facing a macro's back                     FAIL
   macro_channels        10 um between facing pins                      FAIL
   pin_sides             header pin on the north edge, ports missing    FAIL
   pin_order             bits out of order                              FAIL
   signal_layers         pin on M8                                      FAIL
   scan_chains           no chains                                      FAIL
   ====================  =============================================  ========

The keep-out item passed, because the file holds no standard cell. It is
not covered by this case.
