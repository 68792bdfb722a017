.. ----------------------------------------------------------------------------
.. R51_release_run.rst : the release run of release 1.3
.. ----------------------------------------------------------------------------

==================================
R51 The release run of release 1.3
==================================

1 Run
=====

R51 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff_release``
on a clean checkout of ``1aad4ef``, the commit that holds R49's record,
with an empty build folder. The recipe rebuilt every stage (21:23 to
21:33), ran the whole sign-off run with ``--release`` from 21:34 to 23:27
(6,785 s), then the project's checks, the clock figures, the views and
their comparison. The run had the machine to itself up to its ``ir``
check; from 22:34 four DRC draws (R52) shared it with the run's last
checks, the constraint and clock audits, and a rebuild of the 1.2 base
(for R49's area table) ran beside them from 22:40 to 23:11.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 630 s
   PASS  slack        36 of 36 items passed, 1377 s
   PASS  gatesim      24 of 24 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2894 s
   PASS  power        4 of 4 items passed, 3020 s
   PASS  ir           2 of 2 items passed, 3390 s
   PASS  clocks       16 of 16 items passed, 6783 s
   PASS  sdc          23 of 23 items passed, 6785 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rxd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and netlist have the same content as R49's (MD5
``0811c5d8…`` and ``946808d7…``), and every sign-off figure equals R49's:
setup +51.0 ps, hold +1.0 ps, 227.6 mW, IR drop 1.73% and 1.51%, 17,770.3
um2 of 107,608 cells. The GDS differs from R49's in its bytes, as every
stream does between builds; the DRC draws of R52 judged this one.

2 Project checks
================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS four-state-bad: the check failed on tests/cases/four_state_bad.patch, first res0_valid at 8.190 ns
   PASS scan-shift: 16 chains, 24004 flops, every bit out after its chain's length
   PASS scan-shift-bad: the check failed on chain 6 alone, with one flop bypassed
   PASS slvt: 15431 of 107608 cells SLVT (14.3%, at most 25%)
   PASS slvt-bad: the check failed on tests/cases/slvt_bad.def, 2 of 5 cells SLVT (40.0%)
   FAIL wire_delay: 49.7% of 10146 nets over 50 um within 15% of extracted (at least 90%); 164 untimed, ...
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +35.3 ps (...), sign-off +51.0 ps (...), 15.7 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; ...

After the recipe, on the same build: ``make equiv`` ended EQUIVALENT
(registers free, ``scan_en`` at 0), and ``make spares`` passed (83 groups,
830 cells, 81.1 um2; every logic cell within 24.3 um of a group, 95th
percentile 20.0 um, median 13.0 um; the 156 ring flops within 16.5 um).
make exited with 2, since the wire-delay check fails, as on every layout
since R10.

3 Clock figures
===============

``make clock-figures`` on the run's extraction (ps):

.. code-block:: text

   clock     corner  class      sinks  min    mean   max    skew   port offset
   core_clk  slow    registers  23848  364.8  378.1  397.9  33.1   -
   core_clk  slow    srams      34     374.2  382.1  387.8  13.6   -
   core_clk  slow    gates      145    216.9  292.7  350.7  133.8  -
   core_clk  slow    ports      958    369.3  376.7  387.6  18.2   9.5
   ring_clk  slow    registers  156    129.3  130.2  132.9  3.6    -
   core_clk  fast    registers  23848  218.8  228.9  247.7  29.0   -
   core_clk  fast    srams      34     228.1  233.4  239.2  11.2   -
   core_clk  fast    ports      958    221.0  228.8  238.0  17.0   9.1
   ring_clk  fast    registers  156    72.8   74.2   76.5   3.7    -

The SRAM clock pins arrive 4.0 ps after the registers' mean at SS, where
releases 1.0 to 1.2 built them 40 ps ahead (design review, section 7, G6).

4 Views
=======

``make compare-views`` against this run, at SS and FF:

.. code-block:: text

   DIFF SS input setup   core_rst_n         sign-off     760.7 ps  view    1109.3 ps  +348.6 ps
   DIFF SS input setup   ring_rst_n         sign-off     769.0 ps  view     880.9 ps  +111.9 ps
   DIFF SS input setup   hdr1_data[51]      sign-off     174.6 ps  view     162.1 ps   -12.5 ps
   DIFF SS input hold    hdr1_data[51]      sign-off      86.1 ps  view      97.3 ps   +11.2 ps
   DIFF SS input hold    upd_data[71]       sign-off      62.5 ps  view      71.7 ps    +9.2 ps
   DIFF SS input hold    cpl_ready          sign-off      45.6 ps  view      39.5 ps    -6.0 ps
   WORST SS output setup    -1.1 ps at res1_data[135]      645 ports compared, 0 timed by the view alone
   DIFF SS: 10 port figures differ from sign-off by more than 5.0 ps
   DIFF FF input hold    upd_data[22]       sign-off       1.0 ps  view       7.9 ps    +6.9 ps
   DIFF FF input hold    upd_data[71]       sign-off      18.9 ps  view      28.1 ps    +9.2 ps
   DIFF FF input hold    hdr1_data[51]      sign-off      48.0 ps  view      56.7 ps    +8.7 ps
   WORST FF output hold     -0.4 ps at res1_data[121]      645 ports compared, 0 timed by the view alone
   DIFF FF: 11 port figures differ from sign-off by more than 5.0 ps

Besides the two resets, six inputs differ by more than 5 ps:
``hdr1_data[51]``, ``upd_data[22]``, ``upd_data[65]``, ``upd_data[71]``,
``upd_data[75]`` and ``cpl_ready``. The final DEF shows why: 36 input
ports drive a repair buffer (``rebuffer*``) and not their own input
buffer, and the six are among those farthest from it. The placement
stage's timing repair made all 36; the flow keeps each port's net to its
buffer from repair, but the repair replaced the buffer cell itself. The 376
input buffers that stand lie within 21.3 um of their pin, and all 645
outputs keep their output buffer.

.. code-block:: text

   ports on a repair buffer: 36; kept input buffers: 376, farthest 21.3 um from the pin
     hdr1_data[51]    rebuffer1585    146.0 um
     upd_data[75]     rebuffer1641    112.2 um
     upd_data[71]     rebuffer1640    106.4 um
     hdr0_data[19]    rebuffer11324   102.3 um
     upd_data[22]     rebuffer1618     98.7 um
     upd_data[25]     rebuffer1620     97.5 um
     upd_data[65]     rebuffer1638     93.0 um
     cpl_ready        rebuffer11320    78.6 um
     ... 28 more, from 78.4 um down to 3.5 um

The distances are Manhattan, from the pin to the buffer's origin, read
from the final DEF by a short script that was not kept. Target 5 is
therefore not met in this layout: the fix is to keep the buffer cell as
well as its net (design review, section 7, G3), which needs a new layout
and sign-off.

5 Worst paths
=============

``make worst-paths SIGNOFF_TIMING=build/signoff_release`` times the run's
DEF and SPEF in OpenROAD, one corner to a session, with on-chip variation
as sign-off has it, and reproduces sign-off's worst slacks (setup +51.05 ps
at SS, hold +1.01 ps at FF). The ten worst setup paths of each group and
the five worst hold ends; depth counts the cells on the path, and wire is
the share of the path's delay in wires:

.. code-block:: text

   Worst setup paths, input group

   =========  =====  ==============================  =====  ========  ======  =====  ======
   Start      Stage  End                             Stage  Slack ps  Corner  Depth  Wire %
   =========  =====  ==============================  =====  ========  ======  =====  ======
   cpl_ready  port   u_cpl.count[4]$_DFF_P_          u_cpl  +57.2     SS      9      9     
   cpl_ready  port   u_cpl.count[3]$_DFF_P_          u_cpl  +62.7     SS      8      8     
   cpl_ready  port   u_cpl.count[0]$_DFF_P_          u_cpl  +63.3     SS      8      8     
   cpl_ready  port   u_cpl.beat_first[9]$_DFFE_PP_   u_cpl  +64.6     SS      7      6     
   cpl_ready  port   u_cpl.beat_first[2]$_DFFE_PP_   u_cpl  +64.9     SS      7      6     
   cpl_ready  port   u_cpl.beat_first[15]$_DFFE_PP_  u_cpl  +65.0     SS      7      6     
   cpl_ready  port   u_cpl.beat_first[38]$_DFFE_PP_  u_cpl  +65.1     SS      7      5     
   cpl_ready  port   u_cpl.count[1]$_DFF_P_          u_cpl  +65.2     SS      8      9     
   cpl_ready  port   u_cpl.beat_first[64]$_DFFE_PP_  u_cpl  +66.3     SS      7      6     
   cpl_ready  port   u_cpl.beat_first[42]$_DFFE_PP_  u_cpl  +66.7     SS      7      6     
   =========  =====  ==============================  =====  ========  ======  =====  ======

   Worst setup paths, output group

   ==================================  ========  ==============  =====  ========  ======  =====  ======
   Start                               Stage     End             Stage  Slack ps  Corner  Depth  Wire %
   ==================================  ========  ==============  =====  ========  ======  =====  ======
   u_return.result1_word[28]$_DFF_P_   u_return  res1_data[28]   port   +100.5    SS      4      5     
   u_cpl.beat_second[21]$_DFFE_PP_     u_cpl     cpl_data[149]   port   +101.3    SS      3      13    
   u_cpl.beat_second[2]$_DFFE_PP_      u_cpl     cpl_data[130]   port   +105.7    SS      2      4     
   u_cpl.beat_second[8]$_DFFE_PP_      u_cpl     cpl_data[136]   port   +106.0    SS      3      10    
   u_cpl.beat_second[110]$_DFFE_PP_    u_cpl     cpl_data[238]   port   +106.1    SS      2      2     
   u_cpl.beat_second[30]$_DFFE_PP_     u_cpl     cpl_data[158]   port   +111.4    SS      2      6     
   u_cpl.beat_second[33]$_DFFE_PP_     u_cpl     cpl_data[161]   port   +111.4    SS      3      8     
   u_cpl.beat_first[65]$_DFFE_PP_      u_cpl     cpl_data[65]    port   +111.6    SS      4      4     
   u_return.result0_word[124]$_DFF_P_  u_return  res0_data[124]  port   +112.2    SS      3      18    
   u_cpl.beat_second[32]$_DFFE_PP_     u_cpl     cpl_data[160]   port   +112.3    SS      2      4     
   ==================================  ========  ==============  =====  ========  ======  =====  ======

   Worst setup paths, macro group

   =====================================  =============  ==============================================  =======  ========  ======  =====  ======
   Start                                  Stage          End                                             Stage    Slack ps  Corner  Depth  Wire %
   =====================================  =============  ==============================================  =======  ========  ======  =====  ======
   u_msg.g_mc[2].u_mc.u_macro             stage 8 macro  u_msg.g_mc[2].syndrome[1]$_DFF_P_               stage 9  +51.0     SS      9      1     
   u_msg.g_mc[0].u_mc.u_macro             stage 8 macro  u_msg.g_mc[0].syndrome[7]$_DFF_P_               stage 9  +70.0     SS      9      0     
   g_pipe[2].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[7]$_DFF_P_  stage 6  +72.0     SS      10     1     
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[6]$_DFF_P_  stage 6  +72.7     SS      10     1     
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[2]$_DFF_P_  stage 6  +76.3     SS      9      1     
   g_pipe[2].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[6]$_DFF_P_  stage 6  +78.5     SS      10     3     
   g_pipe[1].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[0]$_DFF_P_  stage 6  +79.0     SS      9      2     
   g_pipe[1].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[5]$_DFF_P_  stage 6  +79.1     SS      10     2     
   g_pipe[1].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[7]$_DFF_P_  stage 6  +80.2     SS      10     2     
   g_pipe[2].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[3]$_DFF_P_  stage 6  +82.3     SS      10     1     
   =====================================  =============  ==============================================  =======  ========  ======  =====  ======

   Worst setup paths, register group

   ===========================================  ========================  ====================================  =============  ========  ======  =====  ======
   Start                                        Stage                     End                                   Stage          Slack ps  Corner  Depth  Wire %
   ===========================================  ========================  ====================================  =============  ========  ======  =====  ======
   u_msg.u_buffer.g_slot[7].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[7]  u_msg.g_mc[3].port_data[127]$_DFF_P_  u_msg.g_mc[3]  +51.8     SS      19     5     
   u_msg.u_buffer.g_slot[2].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[2]  u_msg.g_mc[2].port_data[124]$_DFF_P_  u_msg.g_mc[2]  +65.7     SS      20     6     
   u_msg.u_buffer.g_slot[3].slot_id[1]$_DFF_P_  u_msg.u_buffer.g_slot[3]  u_msg.g_mc[1].port_data[126]$_DFF_P_  u_msg.g_mc[1]  +67.7     SS      20     8     
   u_msg.u_buffer.g_slot[0].slot_id[1]$_DFF_P_  u_msg.u_buffer.g_slot[0]  u_msg.g_mc[2].port_data[122]$_DFF_P_  u_msg.g_mc[2]  +68.0     SS      18     4     
   u_msg.u_buffer.g_slot[2].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[2]  u_msg.g_mc[0].port_data[124]$_DFF_P_  u_msg.g_mc[0]  +68.2     SS      18     6     
   u_msg.u_buffer.g_slot[4].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[4]  u_msg.g_mc[2].port_data[121]$_DFF_P_  u_msg.g_mc[2]  +68.5     SS      20     3     
   u_msg.u_buffer.g_slot[4].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[4]  u_msg.g_mc[3].port_data[121]$_DFF_P_  u_msg.g_mc[3]  +69.8     SS      19     9     
   u_msg.u_buffer.g_slot[3].slot_id[1]$_DFF_P_  u_msg.u_buffer.g_slot[3]  u_msg.g_mc[1].port_data[121]$_DFF_P_  u_msg.g_mc[1]  +70.9     SS      20     8     
   u_msg.u_buffer.g_slot[2].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[2]  u_msg.g_mc[0].port_data[126]$_DFF_P_  u_msg.g_mc[0]  +71.1     SS      18     5     
   u_msg.u_buffer.g_slot[2].slot_valid$_DFF_P_  u_msg.u_buffer.g_slot[2]  u_msg.g_mc[0].port_data[120]$_DFF_P_  u_msg.g_mc[0]  +72.3     SS      20     5     
   ===========================================  ========================  ====================================  =============  ========  ======  =====  ======

   Worst hold ends

   =====================================  =============  =============================================  ========  ======
   End                                    Stage          Start                                          Slack ps  Corner
   =====================================  =============  =============================================  ========  ======
   u_upd.word[22]$_DFF_P_                 u_upd          upd_data[22]                                   +1.0      FF    
   g_pipe[1].u_pipe.g_tc[5].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.g_tc[5].pin_code[45]$_DFF_P_  +1.5      FF    
   u_upd.word[32]$_DFF_P_                 u_upd          upd_data[32]                                   +1.8      FF    
   u_msg.g_mc[0].u_mc.u_macro             stage 8 macro  u_msg.g_mc[0].port_data[34]$_DFF_P_            +1.8      FF    
   g_pipe[1].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.g_tc[3].pin_code[38]$_DFF_P_  +2.1      FF    
   =====================================  =============  =============================================  ========  ======

Every group meets 833 ps with at least 51 ps to spare. The input group is
``cpl_ready`` alone, now at +57.2 ps where the 1.2 base missed by 8.6 ps
(R43; design review, section 7, G1). The macro group's worst are SRAM read
data into the syndrome registers of stage 9 (message context) and stage 6
(target context), and the register group's the message buffer's slot
state into the message-context write port, 18 to 20 cells deep. Wire is at
most 18% of any of these paths' delay: the paths are bound by logic depth,
not by distance.
