.. ----------------------------------------------------------------------------
.. R30_release.rst : release run on the build of R29
.. ----------------------------------------------------------------------------

========================================
R30 Release run on the build of R29
========================================

1 Run
=====

``signoff run signoff/rxd.toml --release --out build/signoff_release`` ran
on the build of R29 (the clean checkout of commit ``c101d5b``), after R29
had written ``runs/signoff.csv``, alone on the machine, from 12:22:55 to
13:27:11: 64 minutes (3,856 s).

2 Verdict
=========

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1605 s
   PASS  clocks       16 of 16 items passed, 3847 s
   PASS  sdc          23 of 23 items passed, 3848 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing is open. The record check compared the main
figures with R29's ``runs/signoff.csv`` and passed all 23 items. Every other
figure of the report equalled R29's, except the RTL simulation's run time.

The project's own wire-delay row in the pending list is no sign-off item
and did not enter the verdict; it stays open (README, Status).
