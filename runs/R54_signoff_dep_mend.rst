.. ----------------------------------------------------------------------------
.. R54_signoff_dep_mend.rst : sign-off of the layout of release 1.4
.. ----------------------------------------------------------------------------

==========================================
R54 Sign-off of the layout of release 1.4
==========================================

1 Run
=====

R54 is ``make`` on 8 threads on a clean checkout of ``e2ec4da`` with an
empty build folder (08:10 to 08:19), then the whole sign-off run, alone
on the machine for its first 20 minutes:

.. code-block:: text

   signoff run signoff/rxd_1200.toml --out build/signoff_record --record

from 08:19:56 to 09:11 (3,113 s). A build of the same files in a second
folder, made before the commit, gave a final DEF and netlist of the same
content (MD5 ``58dbd762…`` and ``0953d86b…``). ``make checks``,
``make correlation``, ``make check-margins``, ``make worst-paths``,
``make clock-figures``, ``make views`` and ``make compare-views`` ran on
the build during and after the run's last checks, and the 1.3 layout was
rebuilt from ``1aad4ef`` beside it for ``make area-by-kind`` (final DEF
MD5 ``0811c5d8…``, that of R49 and R51).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  crossings    6 of 6 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 303 s
   PASS  macros       11 of 11 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  rtl          7 of 7 items passed, 674 s
   PASS  electrical   13 of 13 items passed, 774 s
   PASS  parasitics   3 of 3 items passed, 778 s
   PASS  slack        36 of 36 items passed, 785 s
   PASS  corners      11 of 11 items passed, 785 s
   PASS  gatesim      24 of 24 items passed, 840 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  routing      5 of 5 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  exceptions   3 of 3 items passed, 3111 s
   PASS  constrained  19 of 19 items passed, 3112 s
   PASS  clocks       16 of 16 items passed, 3112 s
   PASS  sdc          23 of 23 items passed, 3113 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the rows of ``rxd_1200`` in ``runs/signoff.csv``.

2 Stage figures
===============

Setup and hold in ps; up to the route stage on the layout tool's
estimate or extraction, in the ECO on sign-off's extraction after its one
round. Area is cell area without fill, taps and macros.

.. code-block:: text

   Stage      Setup    Hold    Cells     Area (um2)  SLVT
   floorplan  -38.8    -11.6    93,422   16,317.3     0.00%
   place      +43.6     -6.5   105,349   17,213.5     9.05%
   cts        +31.6    -55.9   108,680   17,846.6     9.25%
   grt        +21.0    -52.5   109,009   17,936.7     8.88%
   route      +19.0    -44.9   109,009   17,936.7     8.88%
   eco        +27.2     +2.1   110,483   18,044.1     8.76%

Synthesis gave 92,626 cells, 23,924 of them registers, 670 cells more than
the RTL of release 1.3: the three registers that mark a speculative
context, and the selects of the checks and the new context that now
also serve the bypass.

The tree builder built the SRAM clock pins' lead of 40 ps. The
``core_clk`` tree has 3,762 buffers, 2,349 of them at leaves, in 9 to 14
levels, latency 422.2 to 479.1 ps at the tree stage with the lead
included, wire 111,009 um; the ``ring_clk`` tree has 47 buffers in 4 to 5
levels. Release 1.3's tree had 1,626 buffers in 8 to 10 levels without
the lead (R49), and trial B of R53, on the RTL of 1.3 with the lead, had
2,063 in 8 to 11 levels. No setting of the tree changed between R53's B
and R54; its leaves here drive 5 to 12 registers where B's drove 10 to 25,
and the cause was not found. The tree meets the clock limits (section 4).

3 Global route
==============

No overflow on any layer after the stage's repair; usage by layer:

.. code-block:: text

   Layer   M2      M3      M4      M5      M6      M7      all
   Usage   23.1%   36.4%   38.6%   20.0%   29.9%   17.5%   27.1%
   Over    0       0       0       0       0       0       0

The tightest global-route cell, at (151.6, 4.6) um, holds 119% of what the
detailed router can fill; 0.5% of the die lies above 100%. The detailed
route ended with no marker and no unrouted net.

4 Sign-off figures
==================

.. table:: Sign-off figures of R54 against release 1.3

   ============================  ======================================  ======================================
   Figure                        R54                                     Release 1.3 (R49)
   ============================  ======================================  ======================================
   Setup WNS, func, SS           +29.7 ps, SRAM read data to pipe 1's    +51.0 ps
                                 ``stage6_tc_syndrome[4]``
   Setup WNS, func, TT and FF    +130.2 ps, +175.2 ps                    +138.4 ps, +180.2 ps
   Hold WNS, func, SS, TT, FF    +5.0, +3.3, +1.1 ps                     +8.4, +4.7, +1.0 ps
   Setup WNS, shift, SS          +572.9 ps                               +591.7 ps
   Cells, cell area              110,483, 18,044.1 um2                   107,608, 17,770.3 um2
   SLVT                          9,676 cells, 8.8%                       15,431 cells, 14.3%
   Hold cells                    1,629                                   1,924
   IR drop VDD, VSS              1.75% (12.2 mV), 1.30% (9.1 mV)         1.73% (12.1 mV), 1.51% (10.6 mV)
   Power, TT workload            228.1 mW                                227.6 mW
   Internal, switching, leak     126.6, 7.0, 4.6 mW                      126.1, 6.9, 4.7 mW
   Clock, sequential, comb.      9.1, 12.8, 2.0 mW                       8.4, 12.9, 2.1 mW
   Macros                        204.2 mW                                204.2 mW
   Wire length                   1,623,090 um                            1,572,329 um
   Timed endpoints               103,846                                 103,834
   Clock slew (TT), port skew    25.6 ps; 17.0 ps at SS (at most         35.0 ps; 9.4 ps at SS
                                 41.7 ps)
   Size check                    92,067 cells counted, at most           91,922 against 240,000
                                 120,000
   Coverage, mutants             99.8% lines, 99.1% branches; 29 of      99.8%, 99.0%; the same
                                 30 and 20 of 20
   ============================  ======================================  ======================================

``make clock-figures`` on the run's extraction, one corner to a session:

.. code-block:: text

   Clock     Corner  Class      Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Port offset (ps)
   core_clk  SS      registers  23851  447.0     463.9      476.3     29.2       16.8
   core_clk  SS      srams         34  418.6     429.7      445.4     26.7
   core_clk  SS      gates        145  237.4     334.9      398.0     160.6
   core_clk  FF      registers  23851  267.1     280.4      295.6     28.5       12.0
   core_clk  FF      srams         34  250.8     260.6      275.3     24.5
   ring_clk  SS      registers    156  161.8     163.6      166.9     5.0        2.5
   ring_clk  FF      registers    156  90.1      92.0       93.4      3.3        1.9

The SRAM clock pins arrive 34.2 ps ahead of the register mean at SS and
19.8 ps ahead at FF.

The ``rtl`` check rests 110 of 76,481 compare points on 20,000 random
cycles, the ``stage6_tc_syndrome`` registers of the three pipes as
before; ``equiv`` passes with every register paired.

Mutant survivor 8 stays. It forces bit 4 of lane 1's syndrome to 1 in the
one comparator of column pattern 0x5D, whose own bit 4 is 1, so the
column is still corrected; the comparator then also fires at syndrome
0x4D. That syndrome has even weight, so the word is uncorrectable, and the
block uses none of its data: a middle packet writes back a failed context
of the header's fields, and a last packet sends an error completion. No
test at the ports can catch it.

5 Worst paths
=============

``make worst-paths`` on the run's DEF and SPEF, worst of each group:

.. code-block:: text

   Group     Slack (ps)  Start                                  End
   input     +47.3       cpl_ready                              u_cpl.count[5]
   output    +67.1       u_return.result1_word[127]             res1_data[127]
   macro     +29.7       g_pipe[1].u_pipe.g_tc[5].u_tc.u_macro  g_pipe[1].u_pipe.stage6_tc_syndrome[4]
   register  +32.8       u_ring.u_regs.u_corrected.value[2]     u_ring.u_regs.alarm

No path through the new stage-6 select is among the ten worst of the
register group.

6 Hold ends under the ECO's margin
==================================

``scripts/hold_ends.py`` on the run's tables lists 10 ends under the ECO's
hold margin of 2 ps, all at FF and all met (the same in the shift mode):

.. code-block:: text

   func   FF  +1.149  D pin      u_ring.in_data[13]  from ring_in_data[13]
   func   FF  +1.230  D pin      u_ring.in_data[9]   from ring_in_data[9]
   func   FF  +1.714  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[10]
   func   FF  +1.735  macro pin  g_pipe[2].u_pipe.g_srq[2].u_srq.u_macro/wd_in[31]
   func   FF  +1.777  macro pin  g_pipe[0].u_pipe.g_tc[3].u_tc.u_macro/wd_in[41]
   func   FF  +1.831  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[33]
   func   FF  +1.863  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[14]
   func   FF  +1.867  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[46]
   func   FF  +1.922  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[42]
   func   FF  +1.980  macro pin  g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro/wd_in[38]

The ECO's round read its worst hold at +2.14 ps on sign-off's extraction;
the gap of up to 1.0 ps lies between the two timers.

7 Hold cells and drive strength
===============================

``make hold-cells`` and ``make checks`` on the build:

.. code-block:: text

   Stage   Added  Standing       End class     Cells
   place      25     25          scan input      254
   cts        61     86          D pin           924
   grt        69    155          macro pin       450
   route       0    155          mixed             1
   eco     1,474  1,629          total         1,629

   BUFx2_ASAP7_75t_R  1,562       BUFx4_ASAP7_75t_R  67
   PASS drives: no sub-unit drive cell among the 110483 standard cells of build/flow/final/rxd.v

8 Area and power by kind
========================

``make area-by-kind AREA_BASE="1.3=DEF"`` against the 1.3 layout rebuilt
from ``1aad4ef``:

.. code-block:: text

   Kind                 1.3 cells  1.3 um2   R54 cells  R54 um2
   clock tree               1,655    303.1       3,809    642.2
   hold cells               1,924    142.9       1,629    120.7
   port buffers             1,021     74.9       1,026     75.1
   repair                  11,550    957.8      12,162    954.7
   spares                     830     81.1         830     82.3
   logic                   90,628 16,210.4      91,027 16,169.1
   total, macros apart    107,608 17,770.3     110,483 18,044.1

The tree takes 339.1 um2 more, the hold cells 22.2 um2 less. ``make
power-by-kind`` on the run's instance table, cells alone (the sign-off
figure adds each SRAM's own power from the limits file):

.. code-block:: text

   Kind                 Internal  Switching  Leakage  Total (mW)
   clock tree               3.68       5.20     0.02      8.90
   hold cells               0.02       0.01     0.00      0.03
   repair                   0.10       0.69     0.06      0.86
   logic                   12.80       1.01     0.12     13.93
   total, macros apart     16.74       6.94     0.20     23.88
   macros                 109.82       0.01     4.38    114.21

9 Project checks
================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 24007 flops, every bit out after its chain's length
   PASS slvt: 9676 of 110483 cells SLVT (8.8%, at most 25%)
   PASS drives: no sub-unit drive cell among the 110483 standard cells
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables
   FAIL wire_delay: 49.2% of 9818 nets over 50 um within 15% of extracted (at least 90%)
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +21.0 ps, sign-off +29.7 ps, 8.7 ps apart (at most 25)
   EQUIVALENT make equiv: the final netlist against the RTL, scan_en at 0, registers free
   PASS every logic cell within 30.0 um of a group (spares: worst 24.2 um, 95th percentile 20.1, median 13.0; ring flops within 13.5)

``make compare-views`` on the views of the build against the run: within
5 ps at every port but the two resets and five inputs (at most 5.0 ps,
the limit of the comparison):

.. code-block:: text

   DIFF SS input setup   hdr1_data[63]      sign-off     168.3 ps  view     153.9 ps   -14.4 ps
   DIFF SS input setup   hdr1_data[60]      sign-off     168.6 ps  view     157.2 ps   -11.4 ps
   DIFF SS input setup   hdr1_data[59]      sign-off     178.5 ps  view     167.7 ps   -10.8 ps
   DIFF SS input setup   hdr1_data[72]      sign-off     181.1 ps  view     171.8 ps    -9.3 ps
   DIFF SS input hold    cpl_ready          sign-off      26.8 ps  view      21.1 ps    -5.7 ps
   DIFF SS input hold    hdr1_data[63]      sign-off      78.4 ps  view      91.1 ps   +12.7 ps
   DIFF FF input hold    hdr1_data[72]      sign-off      27.5 ps  view      36.6 ps    +9.1 ps
   WORST SS output setup    -1.1 ps at res1_data[119]      645 ports compared
   WORST FF output setup    -0.8 ps at ring_out_valid      645 ports compared

The four header bits are among the 32 inputs whose buffer the placement
stage's timing repair replaced by a repair buffer 10 to 149 um from the
pin (read from the final DEF: hdr0_data[5], [17], hdr0_valid,
hdr1_data[59], [60], [63], [72], [80], [85], scan_en, upd_valid and 21
bits of upd_data). The cause at ``cpl_ready``, whose buffer stands at its
pin, was not traced. The pins of the layout are those of the 1.2 base and
of release 1.3, shape and layer included (the PINS sections of the two
final DEFs are equal).

10 DEP mend
===========

The bench's hazard test holds cases R1 and R2 (Interface, section 5.3):

- R1: the 32 completion credits taken and ``cpl_ready`` low; a QP with
  40 only packets on lane 0 and a window of 16, resent go-back-N on each
  defer; ``cpl_ready`` high from the 20th cycle on;
- R2: two open messages of 62 packets in two pipes, a middle packet of
  each on its own lane in every cycle, with the same transport and no
  backpressure, which fills the message-context write buffer.

In R54's bench run both pass (R1: 40 packets in 110 cycles; R2: 62 and 62
in 288 cycles, with at least two MCWBUF defers). On the 1.3 RTL with the
1.3 reference model, and the case of a header behind a DEP defer set back
to DEP, they fail as the change requires: "R1: 0 of 40 packets accepted
in 3,000 cycles, 2987 DEP defers" and "R2: 4 and 4 of 62 packets accepted
in 3,000 cycles, 5966 DEP defers" (test=hazard, seed 10, in the
simulator; R2 in a copy of the bench without R1).

``make model``: the message model, 370,050 states, and the pipe model,
13,306,368 states, find no error. The pipe model now also asserts that a
header not deferred DEP was checked against the stored context. Its write
buffer of three entries defers a third live header behind two, so the
model never holds a header two behind a deferred one, and does not reach
the case that R1 and R2 test; a copy with the stage-6 repair removed also
passes it.
