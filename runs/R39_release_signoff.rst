.. ----------------------------------------------------------------------------
.. R39_release_signoff.rst : sign-off of release 1.2
.. ----------------------------------------------------------------------------

============================
R39 Sign-off of release 1.2
============================

1 Run
=====

R39 is ``make signoff-release SIGNOFF_FLAGS=--record`` on a clean checkout
of ``d33f7d1`` with an empty build folder, from 23:14:36 to 00:20:33
(66 minutes). The recipe rebuilt the base from synthesis, applied the patch,
synthesized the changed RTL and ran the release's whole sign-off with
``signoff/rxd_1v2.toml``, then the project's checks and the views. Other
runs shared the machine: CI and, from 23:40, four DRC draws (R41).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 443 s
   PASS  frozen       7 of 7 items passed, 492 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  rtl          7 of 7 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  clocks       16 of 16 items passed, 3036 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rxd_1v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the release's rows of ``runs/signoff.csv`` (name
``rxd_1v2``) beside the base's. The base's final DEF of this build is the
same byte for byte as R36's, built from ``ebf3aec``, and the release DEF
the same as that of the patch stage of R37.

2 The change
============

.. code-block:: text

   frozen: base_layers 0 changes, placement 0 changes, clock_tree 0 changes, ports 0 changes,
           pins 0 changes, pin_order 0 changes, outline 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23,
            base_cells_changed 0
   equiv: 23992 of 23992 registers' next states proved equal to the synthesised netlist
   rtl:   23883 of 23992 registers' next states proved equal to the RTL
          not a full proof: 109 of 76473 compare points rest on 20000 random cycles (stage6_tc_syndrome ...)

``equiv`` compares the release netlist with the synthesis of the changed
RTL, and pairs the spare flop with the new register without help. The
bench passed on the RTL, and the gate-level runs on the synthesized and
the final netlist passed from three random starts and all ones, the alarm
cases included. The recipe's own checks on the release:

.. code-block:: text

   PASS metal-only: build/flow/release/rxd.def and build/flow/release/rxd.gds against build/flow/final/rxd.def and build/flow/final/rxd.gds
   PASS metal-only-bad: moved_cell: FAIL components: 1 of 322369 differ ... (_094072_: location)
   PASS metal-only-bad: changed_master: FAIL components: 1 of 322369 differ ... (_094072_: master)
   PASS metal-only-bad: moved_instance: FAIL gds: 17 layers outside M1 and above compared by XOR, differ: ...
   PASS scan-shift: 16 chains, 24003 flops, every bit out after its chain's length
   PASS every logic cell within 30.0 um of a group

``make equiv-release`` ended EQUIVALENT. Scan shift runs through
``spare_016_flop`` in its chain, now the alarm
register. The four-state run of the release's RTL passed. Its bad case
failed in R39 for a fault of the recipe, which gave it the release's RTL
paths, under which the bad copy of the RTL does not exist. The recipe now
runs the bad case on the base's RTL (``79481f1``), where it fails on
``res0_valid`` as it must:

.. code-block:: text

   FAIL four-state-bad: the check did not fail on res0_valid, see build/checks_release/four_state_bad/log   (R39)
   PASS four-state-bad: the check failed on tests/cases/four_state_bad.patch, first res0_valid at 8.190 ns  (79481f1)

3 Figures
=========

.. table:: Sign-off figures of release 1.2 against its base

   ===========================  ================================  ================================
   Figure                       Release 1.2 (R39)                 Base (R36)
   ===========================  ================================  ================================
   Setup WNS, func, SS          +67.0 ps                          +67.4 ps
   Hold WNS, FF                 +1.5 ps                           +1.5 ps
   Cells, cell area             107,142, 17,723.8 um2             107,142, 17,723.8 um2
   SLVT                         12.4%                             12.4%
   Hold cells                   859, the base's                   859
   IR drop VDD, VSS             1.77% (12.4 mV), 1.41% (9.9 mV)   1.77%, 1.41%
   Power, TT workload           217.4 mW                          217.4 mW
   Internal, switching, leak    116.2, 6.5, 4.7 mW                116.2, 6.5, 4.7 mW
   Clock, sequential, comb.     8.6, 11.8, 2.0 mW                 8.6, 11.8, 2.0 mW
   Macros                       195.0 mW                          195.0 mW
   Wire length                  1,619,435 um                      1,619,154 um
   Timed endpoints              103,832                           103,830
   Port skew, core_clk, SS      13.4 ps                           13.4 ps
   ===========================  ================================  ================================

The base's global route is the release's, with no overflow on any layer
(R36). The patch stage's own global route of the 23 changed nets reports
no congestion figures. Five ends sit under the ECO's hold margin of 2 ps at
sign-off, the same five SRAM write-data ends as in R36.

4 Project checks
================

.. code-block:: text

   FAIL wire_delay: 47.7% of 10533 nets over 50 um within 15% of extracted (at least 90%); ...
   PASS wns: global route +51.9 ps (build/flow/grt/reports/figures.txt), sign-off +67.0 ps (...), 15.1 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; ...
   DIFF SS input hold    upd_data[49]       sign-off      64.3 ps  view      74.9 ps   +10.6 ps

The wire-delay item and the views comparison at ``upd_data[49]`` stay in
the pending list, as on the base. At that port the global-route stage's
repair of the base replaced the input buffer that R33 had at the pin by
``rebuffer1653``, placed 90 um inside the core, so the port drives 78 um of
M5 and 12 um of M4 and M2 to it. Its neighbours keep a buffer at the pin.
The views and sign-off model the delay of that long port wire apart, by 8
to 11 ps. make exited with 2.
