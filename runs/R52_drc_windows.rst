.. ----------------------------------------------------------------------------
.. R52_drc_windows.rst : further DRC windows on the release 1.3 layout
.. ----------------------------------------------------------------------------

==============================================
R52 Further DRC windows on the 1.3 layout
==============================================

1 Run
=====

On this kit the sign-off command's DRC runs its deck on a sample of the
die's 975 windows, 195 in each run, drawn by the run's seed. R49 and R51
drew the same 195 windows. Twelve further draws, seeds 24 to 35, were
started on R51's build, four side by side on three cores each, from 22:34
beside the last checks of R51:

.. code-block:: text

   signoff run signoff/rxd_1200.toml --only drc --seed N -j 3 --out build/drc_draws/sN

Seeds 24 to 27 finished, each in 5,292 to 5,504 s, over twice as long as
the estimate that had set the plan. Seeds 28 to 31 were stopped
at 00:07, a few minutes in, since they could not end before the release
had to be handed in, and seeds 32 to 35 never started. Eight of the
twelve draws were therefore not made, and none of the stopped draws is
counted.

2 Result
========

Every finished draw passed, with no violation outside the 15 rules that
stock blocks break too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5475 s    (seed 24)
   PASS  drc          3 of 3 items passed, 5292 s    (seed 25)
   PASS  drc          3 of 3 items passed, 5405 s    (seed 26)
   PASS  drc          3 of 3 items passed, 5504 s    (seed 27)

``scripts/drc_windows.py --grid 39 25 386.208 243.0 --macros DEF LEF...``
placed each window of R51 and the four draws on the die's grid of 39 by 25
windows (columns of 9.90 um from the west edge, rows of 9.72 um from the
south edge) and classed it by the share of its area over an SRAM, from the
macros' places in R51's DEF:

.. code-block:: text

   build/signoff_release/drc                           195 windows,  195 in all so far
   build/drc_draws/s24/drc                             195 windows,  309 in all so far
   build/drc_draws/s25/drc                             195 windows,  383 in all so far
   build/drc_draws/s26/drc                             195 windows,  422 in all so far
   build/drc_draws/s27/drc                             195 windows,  454 in all so far
   windows judged: 454
   windows with half or more of their area over a macro:  92 of 504 judged
   windows with under half of their area over a macro:     0 of   0 judged
   windows clear of macros:                              362 of 471 judged
   windows not judged: 521 of 975

454 of the 975 windows have been judged on the 1.3 layout, all clean. The
521 not judged, by row; rows 0 to 8 and 16 to 24 are the macro bands,
where a window holds SRAM area, their pins and the power grid over them,
and the channels between SRAM pairs with their logic; rows 9 to 15 are the
spine, which holds the logic:

.. code-block:: text

   row  0 (y from   0.0 um): 27, columns 0-4, 6-8, 11-13, 20-23, 25-27, 30-38
   row  1 (y from   9.7 um): 28, columns 0-3, 6-8, 11-13, 15-18, 20-23, 25-27, 31-37
   row  2 (y from  19.4 um): 32, columns 0-8, 10-13, 15-18, 20-23, 25-27, 30-32, 34-38
   row  3 (y from  29.2 um): 33, columns 0-7, 10-12, 15-18, 21-38
   row  4 (y from  38.9 um): 23, columns 2, 5-8, 10-11, 13, 17, 22-27, 30-37
   row  5 (y from  48.6 um): 27, columns 0-2, 4, 6-8, 10-13, 16-17, 20-21, 23, 25-27, 31-38
   row  6 (y from  58.3 um): 31, columns 0-3, 5-8, 10-13, 16-19, 21-23, 25-28, 30-37
   row  7 (y from  68.0 um): 28, columns 0-2, 5-8, 10-13, 15-17, 21-23, 25-28, 31-33, 35-38
   row  8 (y from  77.8 um): 20, columns 2-4, 6-8, 10-11, 16-18, 21-22, 26-27, 30-33, 35
   row  9 (y from  87.5 um):  4, columns 2, 17-18, 29
   row 10 (y from  97.2 um):  2, columns 17, 28
   row 11 (y from 106.9 um):  4, columns 10, 13-14, 35
   row 12 (y from 116.6 um):  2, columns 3, 38
   row 13 (y from 126.4 um):  2, columns 0, 29
   row 14 (y from 136.1 um):  3, columns 0-1, 31
   row 15 (y from 145.8 um):  3, columns 0-1, 34
   row 16 (y from 155.5 um): 21, columns 2-3, 5-6, 11-12, 15-18, 21-23, 25-28, 31-32, 36, 38
   row 17 (y from 165.2 um): 27, columns 0-3, 6-8, 10-13, 15-17, 21-22, 25-33, 35-36
   row 18 (y from 175.0 um): 24, columns 0-3, 5-8, 10-13, 16-18, 21, 26-28, 31-32, 35-37
   row 19 (y from 184.7 um): 25, columns 0-1, 3, 5-7, 10-12, 14-18, 21-22, 26, 31-38
   row 20 (y from 194.4 um): 27, columns 2-3, 6-7, 10-14, 16-22, 25-27, 30-33, 35-38
   row 21 (y from 204.1 um): 34, columns 0-3, 6-7, 10-28, 30-38
   row 22 (y from 213.8 um): 35, columns 0-3, 5-7, 10-23, 25-38
   row 23 (y from 223.6 um): 31, columns 0-3, 6-7, 10-12, 15-22, 24, 26-38
   row 24 (y from 233.3 um): 28, columns 0, 2-3, 6-8, 11-13, 16-22, 25, 27-36, 38

With ``--macros`` and a LEF that lacks the SRAMs, the script fails as it
must:

.. code-block:: text

   FAIL drc_windows: fakeram_256x64 of g_pipe\[0\].u_pipe.g_srq\[0\].u_srq.u_macro has no size in the LEF files

3 Windows over the macro bands
==============================

The command does draw windows over the macro bands. Of the 504 windows
with half or more of their area over an SRAM, R51's own draw judged 23 and
the five draws of this layout 92. On release 1.2's layout, whose SRAMs
stand in the same places (the DEFs agree on every macro's place and
orientation), R41's 24 draws judged 287 of those 504 windows and 432 of
the 471 others; that figure comes from R41's list of windows not judged,
classed by the same rule. The draws favour windows clear of the SRAMs:
77% of those are judged on 1.3 and 92% on 1.2, against 18% and 57% of the
windows over them.
