.. ----------------------------------------------------------------------------
.. R32_read_data_to_spine.rst : macro bands turned, estimates held to sign-off
.. ----------------------------------------------------------------------------

=============================================================
R32 Read data turned to the spine, estimates held to sign-off
=============================================================

1 Cause
=======

With the hold scheme of R31 the global route still overflowed by 4 to 5
tracks, so the hold cells had not been its cause. The congestion reports
put the overflow at the east edge of the macro pair at x 119.5 to 136.2 um,
in the strip between the die's south edge and the core (y 0 to 2.3 um).
The nets there are pipe 2's read multiplexer, AO221 and AO32 cells in the
channels on both sides of the pair, each taking one macro's read data and
passing its result across the pair to the next. Read data take the lower
37 um of an upright macro's pin edge, and the south band stood upright on
the core's bottom edge, so its read multiplexers sat at the channel ends
next to the strip and crossed there. The north band, flipped, had its read
data at the north edge too, and its strip overflowed in one trial (F1).

2 Trials
========

Each trial ran the whole flow with R31's hold scheme at 5 to 7 threads.
Overflow is in tracks: at the global-route stage before and after its
repair, and in the route stage's own global route.

.. table:: Overflow and setup of the trials (flow's own reports)

   =====  ==================  ======  =====  ========  ========  ========  ========  ========
   Trial  Read data at        Target  C      Overflow  Overflow  Overflow  Setup at  Setup at
                                      scale  before    after     route     global    route
                                                                 stage     route     stage
                                                                           (ps)      (ps)
   =====  ==================  ======  =====  ========  ========  ========  ========  ========
   D50    die edges (1.0)     1.0     1.00   4         5         5         +16.0     +34.9
   D55    die edges, 0.55     1.0     1.00   2         4         6         +24.5     +41.6
   D50r   die edges           0.9     1.00   6         5         7         +41.5     +41.1
   F1     spine south only    1.0     1.00   5         4         1         +22.4     +44.7
   F2     spine               1.0     1.00   3         3         1         +9.7      +29.2
   F1r    spine south only    0.9     1.00   0         0         0         +28.6     +52.1
   F2r    spine               0.9     1.00   0         0         0         +25.6     +57.6
   F2c    spine               0.9     0.90   0         0         1         +21.4     +24.7
   V1     spine (kept)        0.85    0.90   0         0         0         +30.7     +39.3
   =====  ==================  ======  =====  ========  ========  ========  ========  ========

"Target" is the share of routing capacity at which the placer's second
pass swells cells. D55 placed at a density of 0.55 against 0.50 in the
others.

Turning the read data to the spine moved the crossings into the spine,
where no macro blocks M2 to M4. What was left lay at single gcell edges by
the macros' pin edges, one track over, and went away when the placer aimed
at 90% of capacity. The target alone (D50r) did not clear the strip. F2c's
one track lay on M6 over the south band's address end, at x 185.3 um, and
went at a target of 0.85.

2.1 Global route against sign-off
---------------------------------

``signoff run --only slack`` on F2r read +64.6 ps of setup at SS and
+0.3 ps of hold. Its worst path, ``u_msg.u_alloc.g_bank[1].free_map[32]``
to ``found_row[1]``, is logic within the spine; in release 1.0 the worst
path was an SRAM read, which the turn shortened. The global route had put
the same kind of path at +25.6 ps, 39 ps below sign-off, against the
25 ps that the correlation target allows. ``make correlation``'s estimate
step on F2r gave the reason: on 10,424 nets over 50 um, the estimated
capacitance read 5% over the layout tool's extraction and 11% over
sign-off's at the median.

.. table:: Capacitance of nets over 50 um on F2r, ratios at P10, P50, P90

   =====================================================  =====  =====  =====
   Ratio                                                  P10    P50    P90
   =====================================================  =====  =====  =====
   Estimate to the layout tool's extraction               0.874  1.051  1.252
   Sign-off's extraction to the layout tool's             0.895  0.942  1.003
   Estimate to sign-off's extraction                      0.907  1.113  1.346
   =====================================================  =====  =====  =====

3 Change
========

- Both bands turn their read data to the spine: the north band stands
  upright from the core's top edge and the south band is flipped.
  ``align_band`` moves each band off its edge by the least amount that
  puts its pins on M4 tracks (-0.024 um north, +0.024 um south).
- The placer's second pass aims at 85% of routing capacity.
- The layer values' capacitance is scaled by 0.90 in every estimate, which
  holds the estimates to sign-off's extraction at the median.

4 Result
========

V1 is the layout of the committed flow: R33 built it again at 8 threads
and its final DEF was equal byte for byte. Global route and the route
stage read no overflow on any layer. Its sign-off figures are in R33.

.. table:: Overflow by layer (tracks)

   ===============================  ==  ==  ==  ==  ==  ==  =====
   Global route                     M2  M3  M4  M5  M6  M7  Total
   ===============================  ==  ==  ==  ==  ==  ==  =====
   D50, stage after repair          3   1   1   0   0   0   5
   D50, route stage                 2   0   2   0   1   0   5
   F2c, route stage                 0   0   0   0   1   0   1
   V1, stage after repair           0   0   0   0   0   0   0
   V1, route stage                  0   0   0   0   0   0   0
   ===============================  ==  ==  ==  ==  ==  ==  =====

Not checked: the trials other than F2r and V1 had no sign-off run, so
their setup figures are the layout tool's.
