.. ----------------------------------------------------------------------------
.. R42_port_buffer_study.rst : a spare buffer at the pin of upd_data[49]
.. ----------------------------------------------------------------------------

====================================================
R42 Study: a spare buffer at the pin of upd_data[49]
====================================================

1 Question
==========

On the base of release 1.2 and on the release (R36, R39) the hand-off
views differ from sign-off at ``upd_data[49]`` by 8.2 to 10.6 ps, where
every other port but the two resets agrees within 5 ps. R39 found the
cause: the global-route stage's repair of the base replaced the input
buffer at that pin by ``rebuffer1653``, 90 um inside the core, so the port
drives 78 um of M5 and 12 um of M4 and M2, and the view lumps that wire
into the pin's capacitance. The base is frozen, so the question was
whether a change in metal alone can give the port a buffer at its pin
again, and what it does to the views and to timing.

2 Run
=====

``eco/upd_data_49_port.eco`` takes the port off ``rebuffer1653`` and puts
it on the buffer of spare group 068, at (89.7, 223.8) um, 30 um of
Manhattan distance from the pin at (101.0, 243.0) um; that buffer drives
``rebuffer1653`` on a new net, ``eco_upd_data_49``. It is five patch
lines. The run, on a scratch checkout of ``1e15ce2`` whose base was built
again and whose final DEF equals R39's byte for byte:

1. the patch stage on the routed base with ``eco/uncorrected_alarm.eco``
   and ``eco/upd_data_49_port.eco`` in one file, 03:21 to 03:27;
2. the sign-off command's timing checks on that layout, with the release's
   configuration, ``--only timing -j 1``, 03:29 to 05:33, on one core
   since eleven DRC draws (R41) held most of the memory;
3. the views of that layout (``make views``) and ``make compare-views``
   against the timing of step 2.

``make port-study`` runs the same steps, with
``signoff/rxd_1v2_port_study.toml`` naming the study's layout. Written
after this run, it then ran whole on a clean checkout of ``1f983e3`` with
the base's stages copied from R39's build, 05:07 to 06:04, with the timing
checks on four cores. Its DEF equals the first one byte for byte, its
eight timing checks passed, and its comparison printed the same lines.

3 Result
========

The patch stage reports 58 edits, 12 nets created, 26 nets touched and
routed again, no unrouted net and no router marker.

The views now agree with sign-off within 5 ps at every port but the two
resets, at SS and FF:

.. code-block:: text

   WORST SS input hold      +3.4 ps at upd_data[25]        410 ports compared, 0 timed by the view alone
   WORST SS output setup    -1.0 ps at res1_data[62]       645 ports compared, 0 timed by the view alone
   WORST SS output hold     -0.6 ps at res1_data[71]       645 ports compared, 0 timed by the view alone
   DIFF SS: 2 port figures differ from sign-off by more than 5.0 ps
   WORST FF input hold      +3.8 ps at upd_data[25]        410 ports compared, 0 timed by the view alone
   WORST FF output setup    -0.6 ps at res0_data[57]       645 ports compared, 0 timed by the view alone
   WORST FF output hold     -0.3 ps at upd_ready           645 ports compared, 0 timed by the view alone
   DIFF FF: 2 port figures differ from sign-off by more than 5.0 ps

The two figures at each corner are the reset inputs' setup, as before
(R24). Sign-off's slack of the path from ``upd_data[49]`` to
``u_upd.word[49]``:

.. table:: Slack at upd_data[49], sign-off's timing

   ===========  ===================  ==============
   Check        Release 1.2 (R39)    Study (R42)
   ===========  ===================  ==============
   Setup, SS    +156.8 ps            +130.0 ps
   Hold, SS     +64.3 ps             +90.4 ps
   Setup, FF    +298.2 ps            +287.9 ps
   Hold, FF     +28.6 ps             +36.3 ps
   ===========  ===================  ==============

The sign-off command's eight timing checks passed on the study layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2671 s
   PASS  slack        36 of 36 items passed, 2676 s
   PASS  sdc          23 of 23 items passed, 7160 s
   figures: period_ns=0.909 setup_slack_ns=0.067022 hold_slack_ns=0.001535 ...

Its worst slack over both modes and all corners is the release's, +67.0 ps
of setup at SS and +1.5 ps of hold at FF. The buffer adds 26.8 ps to the
port's path at SS, which had 156.8 ps to spare.

4 Outcome
=========

A change in metal alone mends the views at ``upd_data[49]``. It was not
applied to release 1.2: that layout was signed off (R39, R40) and its DRC
windows were judged on its GDS over 24 draws (R41), which a new patch
would void. The patch file stays for the next metal change, and the item
stays listed in the pending list and the README. The base keeps the
difference, since its cells are frozen (design review, section 5, E8 and
E9).
