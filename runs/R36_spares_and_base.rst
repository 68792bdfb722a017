.. ----------------------------------------------------------------------------
.. R36_spares_and_base.rst : spare cells and sign-off of the base
.. ----------------------------------------------------------------------------

====================================
R36 Spare cells and the base layout
====================================

1 Run
=====

The 1.1 layout held no spare cells, so a change of function needed every
mask. The base of release 1.2 is 1.1 with spare groups designed in and the
function of 1.1. R36 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of ``ebf3aec`` with an empty build folder, from 21:16:55 to
22:38:12 (81.3 minutes, 4.7 of them for the flow). The machine also ran
equivalence trials, CI and DRC draws during it, so the times are longer
than R33's. Its whole sign-off run said **SIGNOFF PASS**, 28 checks passed,
and wrote ``runs/signoff.csv``. The final DEF is the same byte for byte as
that of a separate 8-thread build of the same commit. make exited with 2,
because the project's wire-delay check fails and the views differ from
sign-off at one data port besides the resets (section 5).

A first base, ``b29182e``, named each group's tie net after its tie cell.
Sign-off's netlist reader stops on a net named like an instance, so
``structure`` and ``equiv`` could not run:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 35 s
           error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_000_tie' because a signal with the same name was already created ...

The nets were renamed ``spare_NNN_low`` in ``ebf3aec``, and both checks
passed on that layout before R36 started.

2 Spare cells
=============

``flow/lib/spares.tcl`` places the groups after the taps, fixed, before
any logic is placed. Each group is one row of ten cells: a tie cell, two
NAND2, two NOR2, two inverters, a buffer, a delay cell and a scan flop. The
gates' inputs and the flop's D are tied low, and no output is loaded. The
flop is clocked from the core_clk root, so the tree gives it an ungated
leaf, and the scan chains take it like any other flop. The gates and tie
nets are kept from repair, and the scan restitch after the tree leaves them
in place although they drive nothing.

Groups stand on a lattice of 38 um. A lattice point inside a macro moves to
the nearest row space within 19 um, and groups are then added wherever a
sample of the row area is more than 27 um from a group centre. The figures
below come from ``make spares`` on the final layout.

.. table:: Spare groups of the base

   ============================================  ==================
   Figure                                        Base
   ============================================  ==================
   Groups (on the lattice, added for reach)      83 (77, 6)
   Spare cells                                   830
   Spare cell area                               81.1 um2
   Logic cells judged                            106,312
   Distance to the nearest group, worst          24.3 um
   Distance, 95th percentile                     20.1 um
   Distance, median                              13.0 um
   ring_clk flops (156), worst distance          16.7 um
   ============================================  ==================

The ring registers lie within reach of the core groups, so no group stands
in the ring domain. ``make spares-bad`` fails the same layout at a reach of
20 um.

3 Flow
======

The table gives each stage's own figures, timed on its estimates at both
corners, against R33.

.. table:: Stage figures, base (R36) against 1.1 (R33)

   =====  ============  ============  ===========  ===================  ============
   Stage  Setup (ps)    Hold (ps)     Cells        Cell area (um2)      SLVT
   =====  ============  ============  ===========  ===================  ============
   place  +44.2, +42.0  -7.2, -6.5    104,871      17,087.9, 16,973.0   7.3%, 7.8%
   cts    +38.0, +34.0  -44.4, -49.0  106,317      17,531.0, 17,459.7   7.5%, 8.7%
   grt    +51.9, +30.7  -61.0, -57.4  106,417      17,670.1, 17,464.3   12.5%, 8.7%
   eco    +72.1, +39.3  +2.2, +2.3    107,142      17,723.8, 17,512.2   12.4%, 8.6%
   =====  ============  ============  ===========  ===================  ============

The global-route stage's repair kept its first step, which sizes every cell
together for slack and area and resized 11,608 cells here, where on R33's
layout it had taken that step back (the tool's lines stand in
``tools/README.rst``). That took the SLVT share from 8.7% to 12.5% and setup from +24.9 to
+51.9 ps at that stage. The spares take 81.1 um2 of the 211.6 um2 by which
the cell area exceeds R33's, and the sizing most of the rest.

Global routing overflowed on no layer: the final congestion report of the
global-route stage, after its repair, and that of the route stage's own
global route read 0 on M2 to M7. The router left no marker and no net
unrouted.

Hold cells, from ``make hold-cells``:

.. table:: Hold cells by stage and by end class

   ===========  =====  ============  =====
   Stage        Added  End class     Cells
   ===========  =====  ============  =====
   place        20     scan input    124
   cts          39     D pin         455
   grt          75     macro pin     277
   route        0      port          0
   eco          725    mixed         3
   final        0
   total        859    total         859
   ===========  =====  ============  =====

4 Sign-off
==========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        36 of 36 items passed, 796 s
   PASS  drc          3 of 3 items passed, 1522 s
           note: the deck ran on 195 of the die's 975 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1920 s
   SIGNOFF PASS rxd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, base against 1.1

   ===========================  ================================  ================================
   Figure                       Base (R36)                        1.1 (R33)
   ===========================  ================================  ================================
   Setup WNS, func, SS          +67.4 ps                          +46.7 ps
   Hold WNS, FF                 +1.5 ps                           +1.8 ps
   Cells, cell area             107,142, 17,723.8 um2             106,381, 17,512.2 um2
   SLVT                         12.4% (13,279 cells)              8.6%
   IR drop VDD, VSS             1.77% (12.4 mV), 1.41% (9.9 mV)   1.72%, 1.20%
   Power, TT workload           217.4 mW                          216.7 mW
   Internal, switching, leak    116.2, 6.5, 4.7 mW                115.7, 6.4, 4.6 mW
   Clock, sequential, comb.     8.6, 11.8, 2.0 mW                 8.2, 11.5, 1.9 mW
   Macros                       195.0 mW                          195.0 mW
   Timed endpoints              103,830                           103,664
   ===========================  ================================  ================================

Clock and sequential power rose by 0.4 and 0.3 mW, with the 83 spare
flops on the tree. The hold WNS at FF, +1.5 ps, lies under the ECO's margin
of 2 ps at five ends, all SRAM write-data pins launched by their wrapper's
``pin_code`` register (``scripts/hold_ends.py build/signoff_full``):

.. code-block:: text

   5 ends under 2 ps in 6 tables (5 macro pin)

The first round of the ECO times sign-off's extraction, and the two timers
differ by up to 0.7 ps at macro pins (Flow Notes, section 3.3), so these
ends were read above 2 ps there. The margin stands on that, not on the
second round.

5 Project checks
================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 24003 flops, every bit out after its chain's length
   PASS slvt: 13279 of 107142 cells SLVT (12.4%, at most 25%)
   FAIL wire_delay: 47.7% of 10533 nets over 50 um within 15% of extracted (at least 90%); ...
   PASS wns: global route +51.9 ps (build/flow/grt/reports/figures.txt), sign-off +67.4 ps (...), 15.5 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; ...
   DIFF SS input hold    upd_data[49]       sign-off      64.7 ps  view      75.3 ps   +10.6 ps

Scan shift runs through the 83 spare flops, 24,003 flops in all. The
views agree with sign-off within 5 ps at every port but the two resets, as
in R33, and ``upd_data[49]``, whose input setup and hold in the views
differ from sign-off by 8.1 to 10.6 ps at SS and FF. R39's record gives
the cause, a port wire of 90 um to the buffer that repair put in place of
the one at the pin.
