.. ----------------------------------------------------------------------------
.. R37_metal_patch.rst : release 1.2 patch on the routed base
.. ----------------------------------------------------------------------------

=====================================
R37 Release 1.2 patch on the base
=====================================

1 Run
=====

The patch stage, ``make release``, ran on the final base of R36 (commit
``ebf3aec``) in the working tree, with 8 threads, at 22:07. It
loads the final database, applies ``eco/uncorrected_alarm.eco``, makes the
global route again, destroys the wires of the changed nets, routes them in
detail and writes ``build/flow/release/``. The stage took 40 s.

The patch builds ECC_ALARM bit 1 from cells of four spare groups, chosen
as the groups nearest to the logic that each part joins: 004 beside the
read-data register, 005 beside the held address and data, and 015 and 016
beside the error event registers.

.. table:: Spare cells used

   ===============  ==========================================================
   Group            Cells and their use
   ===============  ==========================================================
   004              NOR2 ``sel21 & alarm``, NOR2 and INV that OR it into the
                    read data of bit 1
   005              NOR2 ``write_access & sel21``, INV, NOR2 with ``held_data[1]``:
                    the clear
   015              INV of the core reset's complement, NOR2 of set and keep,
                    NOR2 of reset: the next state
   016              NOR2 set, NOR2 keep, and the flop, which holds the alarm
   ===============  ==========================================================

The patch log counts 53 edits, 11 nets created and 23 nets touched, 12 of
which had wires. The router finished with no violation, and no net is left
unrouted.

2 A first patch that was wrong
==============================

The first patch took ``_029761_`` as the core reset, which it is in the
synthesized netlist. The layout tool's repair rebuilt the reset's buffers
and kept the name on the complement, so in the final base ``_029761_`` is
the core reset register's QN with no inverter between. The alarm would have
been held clear except in reset. Sign-off's ``equiv`` failed it, and the
project's proof ended INCONCLUSIVE:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 383 s
           fail registers: 1 of 23992 registers' next states differ from the synthesised netlist: u_ring.u_regs.read_data[1]

The patch now takes the reset through ``spare_015_inv_0``. Each base net
that it takes was then compared with its intended function by random
simulation of its cone in the base's final netlist (20,000 vectors each,
with a script that was not kept). The proofs below are the checks of
record.

3 Metal-only check
==================

``make metal-only`` compared the release with the base:

.. code-block:: text

   PASS floorplan: 0 differences in design, die area, 5948 rows and 1221 pins
   PASS components: 0 of 322369 differ in master, location, orientation or status, or were added or removed
   PASS special nets: 0 of VDD, VSS differ
   INFO nets: 23 with other connections, 23 with other wiring, 11 with other attributes, of 111272 in base and 111283 in release
   PASS gds: 17 layers outside M1 and above compared by XOR, all equal
   PASS metal-only: build/flow/release/rxd.def and build/flow/release/rxd.gds against build/flow/final/rxd.def and build/flow/final/rxd.gds

The wire added and removed on the 23 nets is given by layer below, in um,
and vias by cut layer.

.. table:: Wire changed by layer

   =====  =======  =======
   Layer  Added    Removed
   =====  =======  =======
   M2     18.459   11.664
   M3     65.235   20.319
   M4     47.145   5.034
   M5     121.248  77.472
   M6     98.256   0.000
   M7     44.864   0.000
   V1     46       35
   V2     56       29
   V3     48       12
   V4     29       6
   V5     6        0
   V6     16       0
   =====  =======  =======

The changed nets are the 11 new ``eco_alarm_*`` and ``eco_read_data_1*``
nets, the four groups' tie nets, which lost their inputs, the alarm flop's
output ``spare_016_flop_scan_q``, which now also drives two NOR inputs, and
seven base nets that gained a load: ``_000403_``, ``_029761_``,
``_039575_``, ``_039643_``, ``_051902_``, ``_052014_`` and ``_052157_``.
``_051902_`` also lost the read-data register's D pin. The full lists stand
in ``build/flow/release/metal_only/``.

``make metal-only-bad`` ran the check on a cell moved by one site, a cell
given another drive strength and a GDS instance moved by one site, all
copies of the base. It failed on each for that change alone.

4 Timing of the changed nets
============================

The stage times every path through a touched net on the layout tool's
extraction, at both corners together. The worst are given below (ps).

.. table:: Worst paths through the changed nets

   ======  =================================================  =========
   Check   End                                                Slack
   ======  =================================================  =========
   setup   ``g_pipe[0].u_pipe.g_tc[1].pin_enable`` D          +135.4
   setup   ``spare_016_flop`` D                               +292.7
   hold    ``u_ring.u_regs.held_address[0]`` SI               +47.3
   hold    ``u_ring.u_regs.read_data[1]`` D                   +55.4
   ======  =================================================  =========

No repair was needed, so no spare buffer or delay cell was used.

5 Equivalence
=============

Sign-off's ``equiv`` on the release, with the release's synthesis as
``files.synth``, passed on its own, pairing the spare flop with the new
register:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 73 s

``make equiv-release`` proves the release netlist equal to the changed RTL.
The proof pairs registers through the names of synthesis, and without a
map it stopped INCONCLUSIVE with the new register and the spare flops
unpaired. ``eco/uncorrected_alarm.map`` names ``spare_016_flop`` as
``u_ring.u_regs.uncorrected_alarm`` in a copy of the netlist, and the proof
then ended EQUIVALENT in about a minute, with registers free and
``scan_en`` held at 0. The checker's own lines stand in ``tools/README.rst``.

6 Not checked here
==================

The whole sign-off of the release, with ``rtl``, the bench on netlists,
scan shift and DRC, is R39 (R38 was stopped on a testbench fault). The release's timing at sign-off is R39's.
