.. ----------------------------------------------------------------------------
.. R56_drc_windows.rst : further DRC windows on the release 1.4 layout
.. ----------------------------------------------------------------------------

==============================================
R56 Further DRC windows on the 1.4 layout
==============================================

1 Run
=====

On this kit the sign-off command's DRC runs its deck on a sample of the
die's 975 windows, 195 in each run, drawn by the run's seed. R54 and R55
drew the same 195 windows. R56 is ``make`` on 8 threads on a clean
checkout of ``750c1df`` with an empty build folder, on another machine
of the same kind as R54's and R55's (11:41 to 11:51, 10 minutes). Its final
DEF and netlist have the content of R54's (MD5 ``58dbd762…`` and
``0953d86b…``). Eight draws then ran on that build, four side by side
on three cores each, seeds 36 to 39 from 11:51 and the run's own seed with
seeds 40 to 42 from 12:56:

.. code-block:: text

   signoff run signoff/rxd_1200.toml --only drc --seed N -j 3 --out build/drc_draws/sN
   signoff run signoff/rxd_1200.toml --only drc -j 3 --out build/drc_draws/default

The draw with the run's own seed repeats R54's and R55's windows, whose
clips were lost with R54's machine. Draws of seeds 36 and 37 on R54's
build had passed as well and, with R54's clips, judged 377 windows, the
count that the same three draws give below; they are not counted twice.

2 Result
========

Every draw passed, with no violation outside the 15 rules that stock
blocks break too (204,200 to 209,063 markers a draw in those rules, not
judged):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3764 s    (the run's own seed)
   PASS  drc          3 of 3 items passed, 3676 s    (seed 36)
   PASS  drc          3 of 3 items passed, 3921 s    (seed 37)
   PASS  drc          3 of 3 items passed, 3760 s    (seed 38)
   PASS  drc          3 of 3 items passed, 3950 s    (seed 39)
   PASS  drc          3 of 3 items passed, 3678 s    (seed 40)
   PASS  drc          3 of 3 items passed, 3752 s    (seed 41)
   PASS  drc          3 of 3 items passed, 3711 s    (seed 42)

That is eight draws: the run's own seed and seeds 36 to 42.
``scripts/drc_windows.py --grid 39 25 386.208 243.0 --macros DEF LEF...``
placed each window on the die's grid of 39 by 25 windows (columns of
9.90 um from the west edge, rows of 9.72 um from the south edge) and
classed it by the share of its area over an SRAM, from the macros' places
in the build's DEF:

.. code-block:: text

   build/drc_draws/default/drc        195 windows,  195 in all so far
   build/drc_draws/s36/drc            195 windows,  314 in all so far
   build/drc_draws/s37/drc            195 windows,  377 in all so far
   build/drc_draws/s38/drc            195 windows,  445 in all so far
   build/drc_draws/s39/drc            195 windows,  472 in all so far
   build/drc_draws/s40/drc            195 windows,  500 in all so far
   build/drc_draws/s41/drc            195 windows,  522 in all so far
   build/drc_draws/s42/drc            195 windows,  545 in all so far
   windows judged: 545
   windows with half or more of their area over a macro: 150 of 504 judged
   windows with under half of their area over a macro:     0 of   0 judged
   windows clear of macros:                              395 of 471 judged
   windows not judged: 430 of 975
   row  0 (y from   0.0 um): 24, columns 0-3, 6-8, 11-13, 15, 17, 20-22, 25-27, 31-35, 37
   row  1 (y from   9.7 um): 23, columns 0-3, 5-7, 11-12, 16-18, 21, 23, 25-27, 30-32, 35-37
   row  2 (y from  19.4 um): 27, columns 0-2, 5, 7-8, 10-12, 16-17, 21-23, 25-27, 29-38
   row  3 (y from  29.2 um): 29, columns 0-8, 10-13, 15, 17-18, 20-23, 25-27, 30-32, 34, 37-38
   row  4 (y from  38.9 um): 21, columns 2, 6-8, 11-13, 15-18, 22, 24-27, 30-32, 34, 36
   row  5 (y from  48.6 um): 25, columns 0-3, 5-8, 11-12, 16-17, 22-23, 25-27, 30-31, 33-38
   row  6 (y from  58.3 um): 21, columns 1-2, 5-7, 11, 13, 16-17, 21-23, 26-27, 30-32, 35-38
   row  7 (y from  68.0 um): 19, columns 2-3, 6-7, 10, 12, 16-17, 20-22, 25-28, 31-32, 35-36
   row  8 (y from  77.8 um): 18, columns 0, 2-3, 5-7, 11-12, 16-18, 21, 26-27, 30-32, 36
   row 10 (y from  97.2 um):  1, columns 17
   row 11 (y from 106.9 um):  1, columns 7
   row 12 (y from 116.6 um):  3, columns 0, 4-5
   row 14 (y from 136.1 um):  2, columns 16-17
   row 15 (y from 145.8 um):  2, columns 0, 15
   row 16 (y from 155.5 um): 12, columns 0, 2, 16, 18, 22, 25-27, 31-32, 35-36
   row 17 (y from 165.2 um): 18, columns 2-3, 6-8, 10-12, 16-18, 21-22, 25, 27, 31-32, 36
   row 18 (y from 175.0 um): 19, columns 0, 2-3, 6-8, 10-12, 15-16, 21-22, 26-28, 32, 35-36
   row 19 (y from 184.7 um): 21, columns 0-3, 6-7, 10-11, 13, 15-19, 21-22, 25-27, 31-32
   row 20 (y from 194.4 um): 29, columns 1-7, 10-12, 15-21, 23-24, 26-28, 31-33, 35-38
   row 21 (y from 204.1 um): 29, columns 1-4, 6-8, 10-12, 15-17, 19-22, 24, 26-33, 35-37
   row 22 (y from 213.8 um): 29, columns 0-3, 6-8, 11-12, 15-21, 23, 25-29, 31-37
   row 23 (y from 223.6 um): 32, columns 1-7, 10-12, 15-22, 24-27, 29-38
   row 24 (y from 233.3 um): 25, columns 0-3, 7, 12, 15-23, 25-29, 31-32, 34, 36-37

545 of the 975 windows have been judged on the 1.4 layout, all clean:
150 of the 504 windows with half or more of their area over an SRAM, and
395 of the 471 clear of them. Rows 0 to 8 and 16 to 24 are the macro
bands, which hold 421 of the 430 windows not judged; rows 9 to 15 are
the spine, which holds the logic, and 9 of its windows are not judged.
The draws favour windows clear of the SRAMs here too, as R52 found on
release 1.3: 84% of those are judged, against 30% of the windows over
them. The 430 windows not judged are not known to be clean.
