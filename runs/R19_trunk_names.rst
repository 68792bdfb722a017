.. ----------------------------------------------------------------------------
.. R19_trunk_names.rst : trunk buffers and nets named apart
.. ----------------------------------------------------------------------------

======================================
R19 Trunk buffers and nets named apart
======================================

1 Cause
=======

The trunk buffers and their output nets carried the same names
(``core_clk_trunk_0``). A SPEF node of such a net reads as a pin of the
instance, so the parasitics of the trunk nets were dropped with warnings,
and the netlist that sign-off flattens for power could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\\core_clk_trunk_0' because a signal with the same name was already created

2 Changes
=========

The buffers are named ``core_clk_trunk_buffer_N``. Each corner reads the
SPEF on its own. Nothing else changed, and every stage figure equals
R17's.

3 Result
========

R19 is the layout on the committed settings. Its stage figures are R17's.
The clock figures (``make clock-figures`` on the SPEF of sign-off's
extraction) stand in the specification, section 5.2.

The global route still overflows. The table gives it by layer, in tracks,
after the global-route stage's repair and in the route stage's own global
route, which the detailed router follows. The router left no marker.

.. table:: Global-route overflow of R19 by layer (tracks)

   ======================  ====  ====  ====  ====  ====  ====  =====
   Global route            M2    M3    M4    M5    M6    M7    Total
   ======================  ====  ====  ====  ====  ====  ====  =====
   Stage, after repair     6     4     18    1     0     1     30
   Route stage             4     0     5     0     1     0     10
   ======================  ====  ====  ====  ====  ====  ====  =====

The tightest gcells lie at the foot of the south band (x 101 to 128 um,
y 9 to 11 um), under the macros, where the scan pins of chains 3 and 4
stand, and the rest at single gcell edges in the middle of the spine. The
global-route stage's 7,932 hold cells raised its overflow from 6 tracks to
30. Zero overflow was not reached.

Sign-off timing (``signoff run signoff/rxd.toml --only slack,electrical``)
passed all 36 slack items and all 13 electrical items, with setup +36.4 ps
at SS and hold +8.1 ps at FF, within 2 ps of the ECO stage's own figures
on sign-off's extraction. No scan-enable pin is over a slew limit.

The drop check (``--only power,ir``) is the first on the grid of R15. The
table compares it with R10.

.. table:: Static drop, R10 and R19

   ======  ===============  ===============  =============================
   Rail    R10              R19              Worst point on R19
   ======  ===============  ===============  =============================
   VDD     3.20%, 22.4 mV   2.40%, 16.8 mV   SRAM g_srq[0] of pipe 2, south
                                             band (60.7, 23.3 um)
   VSS     2.19%, 15.3 mV   1.69%, 11.8 mV   clock leaf (236.7, 199.3 um)
   ======  ===============  ===============  =============================

Power on the workload was 215.2 mW at TT. VSS now passes. On VDD the drop
by 50 um square reads 11 to 17 mV in the south band, highest over the
stacked 256x64 pairs at x 20 to 70 um and 265 to 315 um, and 7 to 13 mV in
the north band. The worst drop now lies inside the macro band, where the
SRAMs draw through the M5 straps over them, and a second grid change
(wider or denser M5 over the stacked pairs) was not made with it.
The row stays in the pending list.
