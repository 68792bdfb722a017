.. ----------------------------------------------------------------------------
.. R20_signoff.rst : whole sign-off run from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R20 Whole sign-off run from a clean checkout
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``da8451a`` with an empty build folder, alone on the machine. It rebuilt
every stage from synthesis to GDS in 10 minutes, with stage figures equal
to R19's, then ran the whole sign-off (``signoff run signoff/rxd.toml
--record``, 112 minutes with eight times the standard time-out), the
project's checks, the correlation and margin checks, the clock figures and
the views. The run wrote ``runs/signoff.csv``.

2 Verdict
=========

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 3506 s
           fail drop/VDD: 2.4026 % (at most 2), 16.8 mV at g_pipe[2].u_pipe.g_srq[0].u_srq.u_macro (60.72, 23.328)
   PASS  clocks       16 of 16 items passed, 6704 s
   PASS  sdc          23 of 23 items passed, 6705 s
   SIGNOFF OPEN rxd (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the static drop on VDD, which stands in the pending
list. Every other check passed, DRC and LVS included.

3 Timing
========

The table gives the worst slack of each kind in the functional mode, at
the corner where it is worst. The shift mode passed with more.

.. table:: Slack of R20

   ============  =========  ======  ========================================================
   Check         Slack      Corner  Path
   ============  =========  ======  ========================================================
   Setup         +36.4 ps   SS      SRAM g_tc[5] of pipe 1, read data to a syndrome register
   Output setup  +112.7 ps  SS      result register to ``res1_data[115]``
   Hold          +8.1 ps    FF      completion entry to the next entry's scan input
   Output hold   +52.0 ps   FF      to ``scan_out[3]``
   ============  =========  ======  ========================================================

Clock-pin slew at TT was 33.2 ps at worst (at most 60). The registers on
port paths sat within 13.4 ps of the mean arrival at SS (at most 45.5),
and no scan-enable pin was over a slew limit.

4 Power and drop
================

Power on the workload was 215.2 mW at TT. VSS dropped 1.69% and VDD 2.40%,
over the stacked 256x64 pairs of the south band (R19).

5 Project's checks
==================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 23920 flops, every bit out after its chain's length
   PASS slvt: 4750 of 116815 cells SLVT (4.1%, at most 25%)
   FAIL wire_delay: 48.5% of 8872 nets over 50 um within 15% of extracted (at least 90%); 135 untimed, 0 without an estimate, 0 with changed pins
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +21.3 ps (build/flow/grt/reports/figures.txt), sign-off +36.4 ps (build/signoff_full/report.json), 15.1 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; 0 failing ends in other modes not judged

Each bad case failed as it must. The wire-delay share rose from 38.0% on
R10 to 48.5% with the layer values of R22, and stays under 90%.

The views were built and compared with this run's timing (R24, section 5):
within 3.1 ps at every port but the two reset inputs.

``make signoff`` took 131 minutes of wall time and ended with exit status
1, from the wire-delay item of the correlation check, which the pending
list names.

6 Not run
=========

No ``--release`` run was made on this layout, since a second whole run
did not fit before the layout changed again. The record check had nothing to compare, since
this run wrote the first record.
