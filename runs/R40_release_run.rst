.. ----------------------------------------------------------------------------
.. R40_release_run.rst : release run of release 1.2 on the build of R39
.. ----------------------------------------------------------------------------

=======================================
R40 Release run on the build of R39
=======================================

1 Run
=====

``signoff run signoff/rxd_1v2.toml --release --out build/signoff_rel_release``
ran on the build of R39 (the clean checkout of ``d33f7d1``), after R39 had
written the release's rows of ``runs/signoff.csv``, from 00:21:42 to
01:15:47 (54 minutes). DRC draws of R41 ran beside it.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 475 s
   PASS  ir           2 of 2 items passed, 1983 s
   PASS  clocks       16 of 16 items passed, 3236 s
   PASS  sdc          23 of 23 items passed, 3237 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rxd_1v2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars nothing is open. The record check compared the main
figures with R39's rows and passed all 24 items, and every figure of the
run equalled R39's but the RTL simulation time. Its DRC drew the same 195
windows as R39.

The project's own rows in the pending list, the wire-delay check and the
views comparison, are no sign-off items and did not enter the verdict.
They stay open (README, Status).
