.. ----------------------------------------------------------------------------
.. R25_upper_grid.rst : denser M7, M8 and M9 straps for the static drop
.. ----------------------------------------------------------------------------

============================================
R25 Denser M7, M8 and M9 straps for the drop
============================================

1 Cause
=======

R19 and R20 dropped 2.40% on VDD (16.8 mV, limit 2%) at the SRAM
``g_pipe[2].u_pipe.g_srq[0]`` (x 60.7, y 23.3 um). Their record put the
drop in the M5 straps over the stacked 256x64 pairs. A closer reading shows
otherwise: the drop by 20 um square is 10 to 17 mV over the whole south
band, cells and macros alike, 4 to 6 mV in the spine and 6 to 13 mV in the
north band, and the worst point lies in the middle of a square of VDD
straps, midway between the M9 straps at x 38.9 and 88.9 um and between the
M8 straps at y 9.9 and 38.9 um. The current reaches the cells through
M7 to M9, and each rail had one M9 strap in every 50 um, two M8 straps and
M7 pairs at a 10.8 um pitch.

2 Trials on the R20 database
============================

Before the layout was rebuilt, grid variants were compared on R20's routed
database in OpenROAD: its grid was removed, built again with pdngen, and
its static drop computed by ``analyze_power_grid`` with the instance powers
and bump feed points of R20's sign-off run. The unchanged grid gave 16.8 mV
on VDD, equal to sign-off's figure. This was a scratch study; its script is
not kept.

.. table:: VDD drop of grid variants on R20 (scratch estimate)

   ===================================================  ============
   Variant                                              VDD drop
   ===================================================  ============
   R20's grid                                           16.8 mV
   M5 straps at half the pitch                          16.5 mV
   M7 pairs at half the pitch (5.4 um)                  14.3 mV
   M8 and M9 2 um wide, three straps a rail in 50 um    12.3 mV
   The last two together                                10.4 mV
   ===================================================  ============

M8 and M9 carry no signal, and 2 um is the widest that the kit allows on
them. The M5 straps over the macros matter little. M7 carried 15% of the
global route's demand on R20, so halving its pitch costs little routing.

3 Changes
=========

- Each rail has three M8 and three M9 straps in every 50 um, 2 um wide:
  the one under its bumps and one 15.5 um either side, which keeps them
  0.5 um clear of the other rail's 16 um pads. The bump straps keep their
  centres, so the feed points are unchanged (161 on VDD, 184 on VSS).
- M7 pairs at a 5.4 um pitch.
- The floorplan writes feed points only for straps on bump rows and bump
  columns, and ``make check-feeds`` compares them with the sign-off
  configuration's (it fails on ``tests/cases/feeds_bad.toml``).

4 Result
========

The layout was built by ``make final`` (8 threads). The router left no
marker. ``signoff run signoff/rxd.toml --only power,ir`` on it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2056 s
   FAIL  ir           2 of 3 items passed, 2777 s
         fail pending/drop/VDD: nothing fails under the pending row rxd:ir:drop/VDD: remove the row
   figures: power_mw=218.5

.. table:: Static drop, R20 and R25

   ======  ===============  ===============  ====================================
   Rail    R20              R25              Worst point on R25
   ======  ===============  ===============  ====================================
   VDD     2.40%, 16.8 mV   1.46%, 10.2 mV   same SRAM as R20 (60.7, 23.3 um)
   VSS     1.69%, 11.8 mV   1.19%, 8.4 mV    south edge row end (285.5, 4.9 um)
   ======  ===============  ===============  ====================================

Both rails pass. The only failure is the pending row, which is removed.
By band, the worst VDD drop is 10.2 mV in the south band, 6.3 mV in the
spine and 7.9 mV in the north band.

.. table:: Stage figures of R25 (flow's own reports)

   =====  ==========  =========  ========
   Stage  Setup (ps)  Hold (ps)  Cells
   =====  ==========  =========  ========
   grt    +32.7       +16.0      117,975
   route  +20.7       +9.2       117,975
   eco    +36.2       +8.6       117,975
   =====  ==========  =========  ========

The ECO changed no cell. Global-route overflow, in tracks:

.. table:: Overflow of R25 by layer (tracks)

   ======================  ====  ====  ====  ====  ====  ====  =====
   Global route            M2    M3    M4    M5    M6    M7    Total
   ======================  ====  ====  ====  ====  ====  ====  =====
   Stage, before repair                                          15
   Stage, after repair     3     0     13    0     1     0     17
   Route stage             3     0     14    0     1     0     18
   ======================  ====  ====  ====  ====  ====  ====  =====

5 Side trials on the same grid
==============================

Two settings were tried beside R25 for the overflow, and neither was kept.

- Delay cells for hold: the hold repair at global route inserted 7,440
  buffers for 4,394 ends. With the kit's HB delay cells freed for that
  repair alone, it inserted 7,425, one cell for each as before; only the
  area fell (18,326 against 18,571 um2). Overflow 21 and 16 tracks. Not kept.
- 200 rounds of congestion removal in each global route, in place of 50:
  every figure equalled R25's. Not kept.
