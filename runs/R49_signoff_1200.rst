.. ----------------------------------------------------------------------------
.. R49_signoff_1200.rst : sign-off of the 1,200 MHz layout
.. ----------------------------------------------------------------------------

====================================
R49 Sign-off of the 1,200 MHz layout
====================================

1 Run
=====

R49 is ``make`` on 8 threads on a clean checkout of ``8611f3c`` with an
empty build folder (19:11 to 19:22, 11 minutes), then the whole sign-off
run with nothing else on the machine:

.. code-block:: text

   signoff run signoff/rxd_1200.toml --out build/signoff_record --record

from 19:22:34 to 21:16 (6,798 s). Three earlier attempts on builds of the
same commit did not finish: two were stopped by the machine's memory while
other runs shared it, and one was lost with its machine. Each of those
builds, and a second build on the same machine, had a final DEF and
netlist of the same content as this one (MD5 ``0811c5d8…`` and
``946808d7…``), so the flow repeats on a new machine.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 600 s
   PASS  electrical   13 of 13 items passed, 1170 s
   PASS  slack        36 of 36 items passed, 1196 s
   PASS  rtl          7 of 7 items passed, 1420 s
   PASS  gatesim      24 of 24 items passed, 1827 s
   PASS  power        4 of 4 items passed, 2585 s
   PASS  drc          3 of 3 items passed, 2712 s
   PASS  ir           2 of 2 items passed, 3048 s
   PASS  clocks       16 of 16 items passed, 6796 s
   PASS  sdc          23 of 23 items passed, 6798 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the rows of ``rxd_1200`` in ``runs/signoff.csv`` beside
those of the earlier releases. The 1.2 rows stay as they were.

2 Stage figures
===============

Setup and hold in ps; up to the route stage on the layout tool's
estimate or extraction, in the ECO on sign-off's extraction after its
last round. Area is cell area without fill, taps and macros.

.. code-block:: text

   Stage      Setup    Hold    Cells     Area (um2)  SLVT
   floorplan  -61.2    -11.6   92,752    16,216.2     0.00%
   place      +42.2     -6.7   104,363   17,129.4     9.28%
   cts        +28.9    -45.8   105,843   17,482.4     8.42%
   grt        +35.3    -47.6   106,021   17,655.8    14.55%
   route      +44.5    -45.8   106,021   17,655.8    14.55%
   eco        +51.1     +2.1   107,608   17,770.3    14.34%

Synthesis gave 91,922 cells, 23,921 of them registers (sign-off's ``size``
count). Where repair
spends its area and SLVT, stage by stage, from the stage logs:

.. code-block:: text

   Stage   Area added  Repair in that stage
   place   +913.2      1,021 port buffers; 1,918 buffers and 1,407 resizes for slew, load and wire
                       length; 775 tie cells; timing repair removed 3,168 buffers, added 1,360
                       and resized 56,329 cells (8,879 up, 6,534 down, 40,916 to another
                       threshold voltage); 22 hold cells
   cts     +353.0      the tree; 518 buffers and 350 resizes for wire length and slew; setup
                       repair removed 1,597 buffers, added 1,051 and resized 72,284 cells
                       (8,092 up, 6,279 down, 57,913 threshold swaps); 155 hold cells
   grt     +173.4      setup repair resized 14,975 cells in its first step (5,472 up, 425 down,
                       9,078 threshold swaps): SLVT from 8.42% to 14.55%; 160 hold cells;
                       18 buffers for slew
   route     0.0       none
   eco     +114.5      1,587 hold cells in one round, rerouting 3,162 nets

Placement's repair buys the first 9.3% of SLVT; the global-route stage's
first repair step buys the rest, from 8.42% to 14.55%, where the 1.2 base's
ended at 12.4%.

The ``core_clk`` tree has 1,626 buffers, 1,403 of them at leaves, in 8 to
10 levels, latency 369.8 to 391.9 ps and skew 22.1 ps at the tree stage,
wire 89,999 um; the ``ring_clk`` tree has 22 leaf buffers, skew 1.2 ps.
The tree builder built no lead for the SRAM clock pins (design review,
section 7, G6).

3 Global route
==============

No overflow on any layer after the stage's repair; usage by layer:

.. code-block:: text

   Layer   M2      M3      M4      M5      M6      M7      all
   Usage   21.8%   34.4%   38.3%   19.0%   29.9%   16.5%   26.2%
   Over    0       0       0       0       0       0       0

The tightest global-route cell, at (200.6, 75.2) um, holds 117% of what
the detailed router can fill; 0.4% of the die lies above 100%. The
detailed route ended with no marker and no unrouted net.

4 Sign-off figures
==================

.. table:: Sign-off figures of R49 against the 1.2 base

   ============================  ======================================  ======================================
   Figure                        R49, 1,200 MHz                          1.2 base (R36), 1,100 MHz
   ============================  ======================================  ======================================
   Setup WNS, func, SS           +51.0 ps, SRAM read data to             +67.4 ps
                                 ``u_msg.g_mc[2].syndrome[1]``
   Setup WNS, func, TT and FF    +138.4 ps, +180.2 ps (``cpl_ready``)    --
   Hold WNS, func, SS, TT, FF    +8.4, +4.7, +1.0 ps                     +1.5 ps (FF)
   Setup WNS, shift, SS          +591.7 ps                               --
   Cells, cell area              107,608, 17,770.3 um2                   107,142, 17,723.8 um2
   SLVT                          15,431 cells, 14.3%                     13,279 cells, 12.4%
   Hold cells                    1,924                                   859
   IR drop VDD, VSS              1.73% (12.1 mV), 1.51% (10.6 mV)        1.77% (12.4 mV), 1.41% (9.9 mV)
   Power, TT workload            227.6 mW                                217.4 mW
   Internal, switching, leak     126.1, 6.9, 4.7 mW                      116.2, 6.5, 4.7 mW
   Clock, sequential, comb.      8.4, 12.9, 2.1 mW                       8.6, 11.8, 2.0 mW
   Macros                        204.2 mW                                195.0 mW
   Wire length                   1,572,329 um                            1,619,154 um
   Timed endpoints               103,834                                 103,830
   Clock slew (TT), port skew    35.0 ps; 9.4 ps at SS                   31.5 ps; 13.4 ps
   Coverage, mutants             99.8% lines, 99.0% branches; 29 of      the same
                                 30 and 20 of 20
   ============================  ======================================  ======================================

Mutant survivor 8 stays, as in every release since 1.0: it changes the
result only at a syndrome that no port can produce. The bench is locked
for this release, so no test was added for it.

5 Hold ends under the ECO's margin
==================================

``scripts/hold_ends.py`` on the run's tables lists the ends under the
ECO's hold margin of 2 ps:

.. code-block:: text

   Mode   Corner    Ends  Under Worst (ps)
   func   FF       51870      7     +1.013
   func   SS       51870      0     +8.416
   func   TT       51870      0     +4.716
   (shift the same)

   func   FF  +1.013  D pin      u_upd.word[22]$_DFF_P_/D  from upd_data[22]
   func   FF  +1.526  macro pin  g_pipe[1].u_pipe.g_tc[5].u_tc.u_macro/wd_in[45]
   func   FF  +1.609  macro pin  g_pipe[1].u_pipe.g_tc[5].u_tc.u_macro/wd_in[25]
   func   FF  +1.711  macro pin  g_pipe[1].u_pipe.g_tc[5].u_tc.u_macro/wd_in[14]
   func   FF  +1.784  D pin      u_upd.word[32]$_DFF_P_/D  from upd_data[32]
   func   FF  +1.791  macro pin  u_msg.g_mc[0].u_mc.u_macro/wd_in[34]
   func   FF  +1.848  macro pin  u_msg.g_mc[0].u_mc.u_macro/wd_in[48]

The ECO's one round timed sign-off's extraction and read its worst hold
at +2.08 ps over all ends, so it saw each of these seven at 2.08 ps or
more; the difference of up to 1.07 ps lies between the layout tool's timer
and sign-off's on the same extraction. All seven meet hold.

6 Hold cells
============

``make hold-cells`` on the build:

.. code-block:: text

   Stage   Added  Standing       End class     Cells
   place      22     22          scan input       56
   cts       155    177          D pin           334
   grt       160    337          macro pin     1,533
   route       0    337          mixed             1
   eco     1,587  1,924          total         1,924

7 Area and power by kind and unit
=================================

``make area-by-kind AREA_BASE="1.2 base=DEF"`` sets R49's final DEF beside
that of the 1.2 base, rebuilt from ``ebf3aec`` on this machine with the
same cells and area as R36 (107,142 cells, 17,723.8 um2). Kinds follow the
cells' names; synthesis is flat, so the unit table counts only the cells
that keep a hierarchical name and lists the rest as one row.

.. code-block:: text

   Cell area by kind

   ===================  ========  ==========  ======  ========  ==========  ======
                        1.2 base                        R49                           
   Kind or unit         Cells     Area (um2)  SLVT    Cells     Area (um2)  SLVT  
   ===================  ========  ==========  ======  ========  ==========  ======
   clock tree               1960       375.0       0      1655       303.1       0
   hold cells                859        64.7       0      1924       142.9       0
   port buffers             1023        74.9      44      1021        74.9      49
   repair                  12636      1004.8    3715     11550       957.8    3750
   spares                    830        81.1       0       830        81.1       0
   logic                   89834     16123.3    9520     90628     16210.4   11632
   total, macros apart    107142     17723.8   13279    107608     17770.3   15431
   macros                     34     39325.4       0        34     39325.4       0
   ===================  ========  ==========  ======  ========  ==========  ======

   Cells of kind logic by unit

   ================================  ========  ==========  ======  ========  ==========  ======
                                     1.2 base                        R49                           
   Kind or unit                      Cells     Area (um2)  SLVT    Cells     Area (um2)  SLVT  
   ================================  ========  ==========  ======  ========  ==========  ======
   pipe 0                                3843      1343.1     187      3843      1345.2     190
   pipe 1                                3843      1338.1      97      3843      1341.3     214
   pipe 2                                3843      1341.4     174      3843      1343.1     203
   u_cpl                                 4235      1553.3      42      4235      1555.5      63
   u_init                                  12         4.4       1        12         4.5       1
   u_msg                                 6001      2221.0     243      6001      2211.8     271
   u_return                               328       120.2      18       328       120.7      34
   u_ring                                 499       184.9       9       500       185.3       7
   u_steer                               1985       725.7      28      1985       725.8      16
   u_upd                                  200        73.7       4       200        73.2       4
   synthesized, no unit in the name     65045      7217.6    8717     65838      7304.1   10629
   ================================  ========  ==========  ======  ========  ==========  ======

The speed cost 46.5 um2 of cells (+0.3%). By kind: hold cells +78.2 um2
(1,065 more, nearly all at SRAM inputs, G6), logic +87.1 um2 and repair
-47.0 um2, and a smaller clock tree, -71.9 um2 (305 buffers fewer; the
tree builds neither a late branch for the completion beat's gate nor a
lead for the SRAMs; design review, section 7, G1, G2, G6). By unit,
the named registers and gates are within 10 um2 of 1.2's in every unit;
the synthesized logic without a unit name grew by 86.5 um2; that row
holds the alarm's and the beat select's logic as well as the upsized
cells, which the names do not tell apart. SLVT rose by 2,152 cells,
1,912 of them in that synthesized logic, from the global-route repair's
threshold swaps (section 2).

Power on the workload at TT, from sign-off's ``power`` check: 227.6 mW
against 217.4 mW at 1,100 MHz (+10.2 mW, +4.7%). By sign-off's groups:
macros +9.2 mW (195.0 to 204.2), sequential +1.1, combinational +0.1,
clock -0.2. The SRAMs' power, which grows with the clock rate on the same
workload, is the bulk of the cost. ``make power-by-kind`` splits
the cells' power of R49's run by the same kinds and units (mW; the macro
row is what the SRAMs' Liberty gives, which sign-off's own macro figures
replace in its total):

.. code-block:: text

   Cell power in mW by kind, workload at TT

   ===================  ========  ========  =========  =======  =======
                        R49                                            
   Kind or unit         Cells     Internal  Switching  Leakage  Total  
   ===================  ========  ========  =========  =======  =======
   clock tree               1655      3.00       5.15     0.01     8.15
   hold cells               1924      0.01       0.02     0.00     0.03
   port buffers             1021      0.01       0.03     0.00     0.05
   repair                  11550      0.12       0.69     0.09     0.90
   spares                    830      0.12       0.00     0.00     0.12
   logic                   90628     12.99       0.96     0.22    14.17
   total, macros apart    107608     16.26       6.85     0.32    23.42
   macros                     34    109.82       0.01     4.38   114.21
   ===================  ========  ========  =========  =======  =======

   Power in mW of kind logic by unit

   ================================  ========  ========  =========  =======  =======
                                     R49                                            
   Kind or unit                      Cells     Internal  Switching  Leakage  Total  
   ================================  ========  ========  =========  =======  =======
   pipe 0                                3843      2.40       0.07     0.01     2.48
   pipe 1                                3843      2.40       0.08     0.01     2.49
   pipe 2                                3843      2.39       0.06     0.01     2.47
   u_cpl                                 4235      0.23       0.01     0.00     0.25
   u_init                                  12      0.02       0.00     0.00     0.02
   u_msg                                 6001      1.43       0.05     0.01     1.50
   u_return                               328      0.50       0.01     0.00     0.51
   u_ring                                 500      0.10       0.00     0.00     0.11
   u_steer                               1985      2.97       0.06     0.00     3.03
   u_upd                                  200      0.16       0.00     0.00     0.16
   synthesized, no unit in the name     65838      0.38       0.61     0.17     1.16
   ================================  ========  ========  =========  =======  =======

The 1.2 base's power was not split by kind or unit: its sign-off runs kept
no per-instance table, and its power check was not run again.

8 Worst paths and project checks
================================

R51 is the ``--release`` run on a build of the same content (its final
DEF and netlist equal R49's), and its record gives the worst paths by
group, the five worst hold ends, the project's checks, the clock figures
and the views comparison, which apply to R49's layout unchanged. Its
sign-off figures equal R49's.
