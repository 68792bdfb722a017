.. ----------------------------------------------------------------------------
.. R34_release.rst : release run on the build of R33
.. ----------------------------------------------------------------------------

===================================
R34 Release run on the build of R33
===================================

1 Run
=====

``signoff run signoff/rxd.toml --release --out build/signoff_release`` ran
on the build of R33 (the clean checkout of commit ``a67f240``), after R33
had written ``runs/signoff.csv``, alone on the machine, from 18:45:51 to
19:53:49: 68.0 minutes (4,078 s).

2 Verdict
=========

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2046 s
   PASS  clocks       16 of 16 items passed, 4069 s
   PASS  sdc          23 of 23 items passed, 4070 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing is open. The record check compared the main
figures with R33's ``runs/signoff.csv`` and passed all 23 items. The
figures line equalled R33's.

The project's own wire-delay row in the pending list is no sign-off item
and did not enter the verdict; it stays open (README, Status).
