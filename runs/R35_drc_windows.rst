.. ----------------------------------------------------------------------------
.. R35_drc_windows.rst : further DRC windows on the R33 layout
.. ----------------------------------------------------------------------------

=======================================
R35 Further DRC windows on R33's layout
=======================================

1 Run
=====

On this kit the sign-off command's DRC runs its deck on a sample of the
die's windows of 10 um, 195 of 975 in each run. R33 and R34 drew the same
195. Three more draws ran on R33's build, side by side, from 19:54 to about
20:31:

.. code-block:: text

   signoff run signoff/rxd.toml --only drc --seed 1 -j 5 --out build/signoff_drc_1
   signoff run signoff/rxd.toml --only drc --seed 2 -j 5 --out build/signoff_drc_2
   signoff run signoff/rxd.toml --only drc --seed 3 -j 5 --out build/signoff_drc_3

2 Result
========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2188 s    (seed 1)
   PASS  drc          3 of 3 items passed, 2141 s    (seed 2)
   PASS  drc          3 of 3 items passed, 2105 s    (seed 3)

Every draw found no violation outside the 14 rules that stock blocks break
too. ``scripts/drc_windows.py`` counted the distinct windows from the clips
that each run leaves in its ``drc/`` folder:

.. table:: Windows judged on R33's layout

   ==============  =======  ==============
   Run             Drawn    In all so far
   ==============  =======  ==============
   R33             195      195
   R34             195      195
   Seed 1          195      316
   Seed 2          195      386
   Seed 3          195      438
   ==============  =======  ==============

438 of the 975 windows, 44.9% of the die, have been judged, all clean.
The other 537 have not. The draws overlap more than independent ones
would, so further seeds add fewer windows each.
