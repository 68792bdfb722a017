.. ----------------------------------------------------------------------------
.. R41_drc_windows.rst : further DRC windows on the release layout
.. ----------------------------------------------------------------------------

==============================================
R41 Further DRC windows on the release layout
==============================================

1 Run
=====

On this kit the sign-off command's DRC runs its deck on a sample of the
die's 975 windows, 195 in each run, drawn by the run's seed. R39 and R40
drew the same 195 windows of the release GDS. Further draws ran on R39's
build with seeds 1 to 12, at most six side by side on three cores each,
between 23:40 and 02:08, and with seeds 13 to 23, eleven side by side on
one core each, between 03:19 and 05:06 the next session:

.. code-block:: text

   signoff run signoff/rxd_1v2.toml --only drc --seed N -j 3 --out /var/cache/rxd/drc_rel/sN    (seeds 1 to 12)
   signoff run signoff/rxd_1v2.toml --only drc --seed N -j 1 --out /var/cache/rxd/drc_rel/sN    (seeds 13 to 23)

Each draw of the second series took 4.9 GB at most and 5,908 to 6,215 s.

2 Result
========

Every draw passed, with no violation outside the 15 rules that stock blocks
break too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2031 s    (seed 1)
   PASS  drc          3 of 3 items passed, 1967 s    (seed 2)
   PASS  drc          3 of 3 items passed, 1946 s    (seed 3)
   PASS  drc          3 of 3 items passed, 2018 s    (seed 4)
   PASS  drc          3 of 3 items passed, 2401 s    (seed 5)
   PASS  drc          3 of 3 items passed, 2411 s    (seed 6)
   PASS  drc          3 of 3 items passed, 2349 s    (seed 7)
   PASS  drc          3 of 3 items passed, 2313 s    (seed 8)
   PASS  drc          3 of 3 items passed, 2362 s    (seed 9)
   PASS  drc          3 of 3 items passed, 2253 s    (seed 10)
   PASS  drc          3 of 3 items passed, 2298 s    (seed 11)
   PASS  drc          3 of 3 items passed, 2243 s    (seed 12)
   PASS  drc          3 of 3 items passed, 5940 s    (seed 13)
   PASS  drc          3 of 3 items passed, 6081 s    (seed 14)
   PASS  drc          3 of 3 items passed, 5980 s    (seed 15)
   PASS  drc          3 of 3 items passed, 6030 s    (seed 16)
   PASS  drc          3 of 3 items passed, 6137 s    (seed 17)
   PASS  drc          3 of 3 items passed, 5993 s    (seed 18)
   PASS  drc          3 of 3 items passed, 6034 s    (seed 19)
   PASS  drc          3 of 3 items passed, 6215 s    (seed 20)
   PASS  drc          3 of 3 items passed, 5908 s    (seed 21)
   PASS  drc          3 of 3 items passed, 6175 s    (seed 22)
   PASS  drc          3 of 3 items passed, 6031 s    (seed 23)

``scripts/drc_windows.py --grid 39 25 386.208 243.0`` placed each window
of every run on the die's grid of 39 by 25 windows and counted them:

.. table:: Windows judged on the release layout

   ==============  =======  ==============
   Run             Drawn    In all so far
   ==============  =======  ==============
   R39, R40        195      195
   Seed 1          195      320
   Seed 2          195      395
   Seed 3          195      450
   Seed 4          195      484
   Seed 5          195      514
   Seed 6          195      547
   Seed 7          195      561
   Seed 8          195      573
   Seed 9          195      585
   Seed 10         195      603
   Seed 11         195      615
   Seed 12         195      626
   Seed 13         195      635
   Seed 14         195      649
   Seed 15         195      661
   Seed 16         195      669
   Seed 17         195      679
   Seed 18         195      690
   Seed 19         195      696
   Seed 20         195      704
   Seed 21         195      711
   Seed 22         195      712
   Seed 23         195      719
   ==============  =======  ==============

719 of the 975 windows have been judged, all clean, in 24 draws
(R39's and 23 seeds), which ends the job at its count of draws. The last
eleven draws added 93 windows, from 1 to 14 each. The draws favour the
spine, which is judged almost whole, and leave part of the macro bands,
where the windows hold the macros' pins and the power grid over them. The
256 windows not judged are listed by row of the grid (row 0 at the south
edge, 9.72 um a row; columns of 9.90 um from the west edge):

.. code-block:: text

   row  0 (y from   0.0 um): 16, columns 0-1, 3, 5, 7, 11-13, 21-22, 26-28, 31, 36-37
   row  1 (y from   9.7 um): 15, columns 0-2, 6-7, 11-12, 17, 22, 27, 31-33, 37-38
   row  2 (y from  19.4 um): 14, columns 0, 2, 6-7, 11, 17, 23, 27, 30-32, 34-35, 37
   row  3 (y from  29.2 um): 20, columns 0-2, 5-7, 11-12, 17, 21, 23-25, 29-32, 34-35, 37
   row  4 (y from  38.9 um): 18, columns 6, 11, 15-18, 22-27, 30, 32, 35-38
   row  5 (y from  48.6 um): 16, columns 6-7, 11-12, 15-17, 21-22, 24-26, 31-33, 36
   row  6 (y from  58.3 um): 12, columns 1-2, 6-7, 16-17, 22-23, 25, 31, 33, 35
   row  7 (y from  68.0 um): 11, columns 6-7, 10, 15-16, 21-22, 31-32, 35-36
   row  8 (y from  77.8 um):  7, columns 6-7, 11, 26-27, 31-32
   row  9 (y from  87.5 um):  1, columns 0
   row 11 (y from 106.9 um):  1, columns 0
   row 12 (y from 116.6 um):  1, columns 0
   row 13 (y from 126.4 um):  1, columns 0
   row 16 (y from 155.5 um):  7, columns 2, 6, 12, 17, 21-22, 26
   row 17 (y from 165.2 um):  6, columns 2, 7, 16-17, 27, 31
   row 18 (y from 175.0 um): 12, columns 2, 6-7, 11-12, 15, 21-22, 26-27, 31, 36
   row 19 (y from 184.7 um):  8, columns 2, 11, 16-17, 22, 26, 35-36
   row 20 (y from 194.4 um): 18, columns 1-2, 6-7, 14-18, 21-22, 25-27, 31-32, 35-36
   row 21 (y from 204.1 um): 20, columns 0, 2-3, 6-7, 11, 13-14, 17-18, 22, 24-28, 32, 36-38
   row 22 (y from 213.8 um): 18, columns 0, 2, 6-7, 11-17, 19, 22, 25, 27, 31, 36, 38
   row 23 (y from 223.6 um): 17, columns 2, 6-7, 11, 14, 16-17, 20-22, 26-28, 30, 35-37
   row 24 (y from 233.3 um): 17, columns 2, 6, 11-13, 15, 18-19, 21-22, 25-27, 31-33, 36
