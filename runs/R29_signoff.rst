.. ----------------------------------------------------------------------------
.. R29_signoff.rst : whole sign-off run from a clean checkout, SIGNOFF PASS
.. ----------------------------------------------------------------------------

=============================================
R29 Whole sign-off run from a clean checkout
=============================================

1 Run
=====

A fresh clone of commit ``c101d5b`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` alone on the machine, from 10:50:25
to 12:08:52 (78.5 minutes of wall time). The recipe rebuilt every stage
from synthesis to GDS in 7.3 minutes (to 10:57:43), with stage figures equal
to R27's; ran ``signoff run signoff/rxd.toml --out build/signoff_full
--record``, 67.7 minutes, which wrote ``runs/signoff.csv``; and then, in
its own order, ``make checks``, ``make correlation``, ``make
check-margins``, ``make clock-figures``, ``make views`` and ``make
compare-views``. Every result comes from committed files. The recipe ended
with exit status 1, from the wire-delay item of ``make correlation`` and
the three port differences of ``make compare-views`` (sections 6 and 7).
The release run R30 followed on the same build.

2 Verdict
=========

.. code-block:: text

   PASS  power        4 of 4 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  ir           2 of 2 items passed, 2295 s
   PASS  clocks       16 of 16 items passed, 4012 s
   PASS  sdc          23 of 23 items passed, 4013 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. ``runs/signoff.csv`` is this run's record.

3 Timing
========

The table gives the worst slack of each kind in the functional mode, at
the corner where it is worst. The shift mode passed with the same or more.

.. table:: Slack of R29

   ============  =========  ======  ================================================================
   Check         Slack      Corner  Path
   ============  =========  ======  ================================================================
   Setup         +22.4 ps   SS      SRAM g_tc[4] of pipe 1, read data to a syndrome register
   Output setup  +124.5 ps  SS      result register to ``res0_data[141]``
   Hold          +9.4 ps    FF      completion entry 0's register to entry 15's scan input
   Output hold   +54.2 ps   FF      to ``scan_out[14]``
   ============  =========  ======  ================================================================

Clock-pin slew at TT was 35.4 ps at worst (at most 60). The registers on
port paths sat within 20.0 ps of the mean arrival at SS (at most 45.5),
and no scan-enable pin was over a slew limit (worst 0.238 ns at SS, at most
0.32).

4 Power and drop
================

Power on the workload was 217.1 mW at TT. The static drop was 1.45% on VDD
(10.1 mV, at the SRAM ``g_pipe[2].u_pipe.g_srq[0]``, x 60.7, y 23.3 um) and
1.15% on VSS (8.1 mV, x 236.7, y 199.3 um), against 2%.

5 Layout
========

.. table:: Stage figures of R29 (flow's own reports)

   ======  ==========  =========  ========  ===========
   Stage   Setup (ps)  Hold (ps)  Cells     Utilisation
   ======  ==========  =========  ========  ===========
   place   +41.6       -6.5       102,907   62.2%
   cts     +10.8       +8.1       110,961   63.2%
   grt     +16.9       +16.0      118,820   64.0%
   route   +12.3       +10.2      118,820   64.0%
   eco     +22.4       +9.4       118,820   64.0%
   ======  ==========  =========  ========  ===========

The ECO changed no cell and rerouted no net. The router left no marker.
The global-route stage's hold repair inserted 7,611 cells.

.. table:: Overflow of R29 by layer (tracks)

   ======================  ====  ====  ====  ====  ====  ====  =====
   Global route            M2    M3    M4    M5    M6    M7    Total
   ======================  ====  ====  ====  ====  ====  ====  =====
   Stage, before repair                                          4
   Stage, after repair     2     0     2     0     0     0     4
   Route stage             1     0     2     0     0     0     3
   ======================  ====  ====  ====  ====  ====  ====  =====

Two of the four overflowing gcell edges after the stage's repair lie in the
strip between the die's south edge and the core, at x 135.7 to 136.2 um,
y 1.1 to 2.3 um; the other two lie in the spine at x 214.9 um, y 129.4 to
132.2 um. Read from the stage's congestion report and the nets of its DEF,
the strip carries 53 nets there: read data of pipe 2's TC macros and the
bank-select logic that joins them, which the placer put in the channel east
of the back-to-back pair at x 101.8 to 136.2 um, fed from the channel west
of it (``g_tc[4]`` faces west, ``g_tc[3]`` east), and a few buffered long
nets from the band's west end. The pair's pins face two channels, so the
bank select of the pipe's six TC macros crosses the pair on every layout;
the strip below it is the shortest way round.

6 Project's checks
==================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 23920 flops, every bit out after its chain's length
   PASS slvt: 9743 of 118820 cells SLVT (8.2%, at most 25%)
   FAIL wire_delay: 49.1% of 10105 nets over 50 um within 15% of extracted (at least 90%); 162 untimed, 0 without an estimate, 0 with changed pins
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +16.9 ps (build/flow/grt/reports/figures.txt), sign-off +22.4 ps (build/signoff_full/report.json), 5.5 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; 0 failing ends in other modes not judged

Each bad case failed as it must. The wire-delay item stays in the pending
list as the project's own row. The clock figures stand in the
specification, section 5.2.

7 Views
=======

``make views`` built GDS, LEF, netlist, and at SS and FF the Liberty view,
SPEF and each mode's SDC. ``make compare-views`` compared the views' port
timing with this run's at SS and FF:

.. code-block:: text

   WORST SS input hold      +1.5 ps at upd_data[39]        410 ports compared, 0 timed by the view alone
   WORST SS output setup    -1.1 ps at res0_data[127]      645 ports compared, 0 timed by the view alone
   WORST SS output hold     -0.5 ps at res1_data[114]      645 ports compared, 0 timed by the view alone
   DIFF FF input hold    cpl_ready          sign-off      55.6 ps  view      43.5 ps   -12.1 ps
   WORST FF output setup    -0.7 ps at res0_data[114]      645 ports compared, 0 timed by the view alone
   WORST FF output hold     -0.3 ps at res0_data[127]      645 ports compared, 0 timed by the view alone

The two reset inputs differ as before, since their bound ignores clock
latency and the views cannot carry it (R24). The fast view gives
``cpl_ready`` 12.1 ps less hold than sign-off. Sign-off's table keeps one
row per endpoint, for its worst path, so the comparison sees ``cpl_ready``
only at the endpoints whose worst hold path starts at it, while the view
takes every path from the port. A scratch timing session in the layout
tool after R30, on the same routed database and sign-off's FF extraction,
with the block's FF Liberty and the functional constraints, read:

.. code-block:: text

   read_db, read_spef, read_sdc constraints/func.sdc, set_propagated_clock,
   read_spef again; find_timing_paths -path_delay min -from/-to, 1 path

   u_cpl.sent_count[1]/D   worst 41.3 ps, from u_cpl.second_valid   (sign-off 41.3 ps, same start)
   u_cpl.sent_count[1]/D   from cpl_ready 42.3 ps
   u_cpl.sent_count[0]/D   worst 54.2 ps, from u_cpl.second_valid   (sign-off 54.1 ps, same start)
   cpl_ready, any end      worst 42.3 ps, to u_cpl.sent_count[1]/D
   u_cpl.count[1]/D        worst 50.5 ps, from cpl_ready            (sign-off 55.6 ps)

The port's worst hold path ends at ``u_cpl.sent_count[1]``, whose own worst
path starts elsewhere, so sign-off's table never pairs the two; there the
session gives 42.3 ps and the view 43.5 ps. The session matched sign-off
at the two scan flops but read 5.1 ps less at the plain flop
``u_cpl.count[1]``, from the same port; a second session with sign-off's
own copy of the sequential Liberty changed no figure, and the cause of the
5.1 ps was not found. Should it shift every path from the port alike, the
pair would read up to 47.4 ps in sign-off's setting, still within 5 ps of
the view. The difference is then the comparison's, not the view's.

``make compare-views`` ended with exit status 1 for these three
differences.
