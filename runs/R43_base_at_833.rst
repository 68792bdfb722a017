.. ----------------------------------------------------------------------------
.. R43_base_at_833.rst : the 1.2 base's routed layout timed at 833 ps
.. ----------------------------------------------------------------------------

================================================
R43 Study: the 1.2 base's layout timed at 833 ps
================================================

1 Question
==========

Which paths of the 1.2 base's routed layout, built for 909 ps, miss or
come near 833 ps, by group (input, output, register, macro), and in which
stage of the pipeline each lies: the paths decide what the 1,200 MHz
layout fixes in the floorplan, the clock, the flow settings or the RTL.

2 Run
=====

A scratch checkout of ``ebf3aec``, the 1.2 base, built again with
``make final`` on 4 threads: 107,142 cells, 17,723.8 um2, SLVT 12.39%, the
figures of R36. Its constraints were replaced by those of the 1,200 MHz
grade (833 ps for ``core_clk``, the resets' and the crossings' bound; the
port budgets unchanged), and the sign-off command's timing checks ran on
it with the grade's configuration, ``--only timing``, under their own
output folder. No layout changed.

The first study of this kind ran in an earlier session on the same commit,
with the same result; its build did not survive a change of machine, and
this run repeats it. The command's constraint audit was stopped once the
slack check had ended, since the machine's memory was needed for the
sign-off of R49; ``electrical``, ``parasitics``, ``slack`` and ``corners``
ended. The worst-path reports at FF were stopped for the same reason, so
this record gives setup alone; the slack check's hold items passed.

3 Result
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.008591 ns (at least 0), cpl_ready to u_cpl.u_beat_gate.u_cell/ENA; 1 of 51270 endpoints miss, by 0.008591 ns in all
   PASS  corners      11 of 11 items passed

One endpoint of 51,270 misses: the enable of the completion beat's clock
gate, from the input ``cpl_ready``, by 8.6 ps. Every other path meets
833 ps; the next input path has +30.5 ps, the worst output +63.8 ps, the
worst macro path +48.8 ps and the worst register path +17.6 ps. A clock
gate's enable is timed against the gate's own clock, which the tree
delivers 175 ps ahead of the registers (the tree's own report), so a path
that ends at a gate loses that much against one that ends at a register.

The ten worst setup paths of each group at SS, from
``scripts/worst_paths.tcl`` on the command's layout, extraction and
libraries and ``scripts/worst_paths.py``; stage is the pipeline stage of a
``stageN_`` register, else the unit:

.. code-block:: text

   Worst setup paths, input group

   ============  =====  ==============================  ========================  ========  ======  =====  ======
   Start         Stage  End                             Stage                     Slack ps  Corner  Depth  Wire %
   ============  =====  ==============================  ========================  ========  ======  =====  ======
   cpl_ready     port   u_cpl.u_beat_gate.u_cell        u_cpl.u_beat_gate.u_cell  -8.6      SS      6      17
   cpl_ready     port   u_cpl.count[5]$_DFF_P_          u_cpl                     +30.5     SS      11     12
   cpl_ready     port   u_cpl.count[2]$_DFF_P_          u_cpl                     +47.7     SS      11     12
   cpl_ready     port   u_cpl.sent_count[0]$_SDFF_PP0_  u_cpl                     +49.0     SS      7      16
   cpl_ready     port   u_cpl.count[3]$_DFF_P_          u_cpl                     +49.3     SS      10     13
   cpl_ready     port   u_cpl.count[4]$_DFF_P_          u_cpl                     +49.3     SS      12     13
   upd_data[83]  port   u_upd.word[83]$_DFF_P_          u_upd                     +49.6     SS      3      21
   cpl_ready     port   u_cpl.head[2]$_DFFE_PP_         u_cpl                     +50.5     SS      10     12
   cpl_ready     port   u_cpl.head[4]$_DFFE_PP_         u_cpl                     +52.7     SS      10     12
   cpl_ready     port   u_cpl.head[0]$_DFFE_PP_         u_cpl                     +52.8     SS      10     12
   ============  =====  ==============================  ========================  ========  ======  =====  ======

   Worst setup paths, output group

   ==================================  ========  ==============  =====  ========  ======  =====  ======
   Start                               Stage     End             Stage  Slack ps  Corner  Depth  Wire %
   ==================================  ========  ==============  =====  ========  ======  =====  ======
   u_return.result0_word[59]$_DFF_P_   u_return  res0_data[59]   port   +63.8     SS      4      7
   u_cpl.beat_second[92]$_DFF_P_       u_cpl     cpl_data[220]   port   +67.5     SS      4      7
   u_cpl.beat_first[31]$_DFF_P_        u_cpl     cpl_data[31]    port   +75.9     SS      2      3
   u_cpl.beat_first[62]$_DFF_P_        u_cpl     cpl_data[62]    port   +77.4     SS      2      5
   u_cpl.beat_second[116]$_DFF_P_      u_cpl     cpl_data[244]   port   +79.9     SS      5      13
   u_cpl.beat_first[93]$_DFF_P_        u_cpl     cpl_data[93]    port   +81.7     SS      4      4
   u_cpl.beat_first[104]$_DFF_P_       u_cpl     cpl_data[104]   port   +82.5     SS      2      5
   u_cpl.beat_first[45]$_DFF_P_        u_cpl     cpl_data[45]    port   +83.4     SS      2      5
   u_return.result0_word[117]$_DFF_P_  u_return  res0_data[117]  port   +84.1     SS      6      13
   u_return.result0_word[145]$_DFF_P_  u_return  res0_data[145]  port   +84.9     SS      4      6
   ==================================  ========  ==============  =====  ========  ======  =====  ======

   Worst setup paths, macro group

   =======================================  =============  ===============================================  =======  ========  ======  =====  ======
   Start                                    Stage          End                                              Stage    Slack ps  Corner  Depth  Wire %
   =======================================  =============  ===============================================  =======  ========  ======  =====  ======
   g_pipe[1].u_pipe.g_srq[0].u_srq.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_srq_syndrome[6]$_DFF_P_  stage 6  +48.8     SS      7      1
   g_pipe[2].u_pipe.g_tc[2].u_tc.u_macro    stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[3]$_DFF_P_   stage 6  +49.0     SS      8      1
   g_pipe[1].u_pipe.g_tc[0].u_tc.u_macro    stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[2]$_DFF_P_   stage 6  +49.4     SS      9      4
   u_msg.g_mc[2].u_mc.u_macro               stage 8 macro  u_msg.g_mc[2].syndrome[6]$_DFF_P_                stage 9  +51.1     SS      9      1
   u_msg.g_mc[0].u_mc.u_macro               stage 8 macro  u_msg.g_mc[0].syndrome[3]$_DFF_P_                stage 9  +53.5     SS      8      0
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro    stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[3]$_DFF_P_   stage 6  +54.7     SS      10     1
   g_pipe[2].u_pipe.g_tc[2].u_tc.u_macro    stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[4]$_DFF_P_   stage 6  +58.1     SS      11     1
   u_msg.g_mc[2].u_mc.u_macro               stage 8 macro  u_msg.g_mc[2].syndrome[3]$_DFF_P_                stage 9  +59.9     SS      7      0
   g_pipe[2].u_pipe.g_tc[0].u_tc.u_macro    stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[5]$_DFF_P_   stage 6  +60.1     SS      9      5
   u_msg.g_mc[0].u_mc.u_macro               stage 8 macro  u_msg.g_mc[0].syndrome[5]$_DFF_P_                stage 9  +61.0     SS      7      1
   =======================================  =============  ===============================================  =======  ========  ======  =====  ======

   Worst setup paths, register group

   =================================  =======  ==============================================  ========================  ========  ======  =====  ======
   Start                              Stage    End                                             Stage                     Slack ps  Corner  Depth  Wire %
   =================================  =======  ==============================================  ========================  ========  ======  =====  ======
   u_msg.g_lane[0].kind8[1]$_DFF_P_   stage 8  u_msg.g_lane[0].extra9[31]$_DFF_P_              stage 9                   +17.6     SS      19     4
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[7].slot_word[12]$_DFF_P_  u_msg.u_buffer.g_slot[7]  +19.2     SS      20     2
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[2].slot_word[16]$_DFF_P_  u_msg.u_buffer.g_slot[2]  +19.4     SS      20     2
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[7].slot_word[14]$_DFF_P_  u_msg.u_buffer.g_slot[7]  +19.5     SS      21     2
   u_msg.g_mc[0].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[1].slot_word[12]$_DFF_P_  u_msg.u_buffer.g_slot[1]  +20.0     SS      20     2
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[3].slot_word[16]$_DFF_P_  u_msg.u_buffer.g_slot[3]  +21.1     SS      20     2
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[6].slot_word[26]$_DFF_P_  u_msg.u_buffer.g_slot[6]  +21.5     SS      19     2
   u_msg.g_mc[0].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[1].slot_word[26]$_DFF_P_  u_msg.u_buffer.g_slot[1]  +22.1     SS      19     2
   u_msg.g_mc[3].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[3].slot_word[26]$_DFF_P_  u_msg.u_buffer.g_slot[3]  +22.3     SS      19     2
   u_msg.g_mc[0].syndrome[4]$_DFF_P_  stage 9  u_msg.u_buffer.g_slot[1].slot_word[16]$_DFF_P_  u_msg.u_buffer.g_slot[1]  +22.7     SS      20     2
   =================================  =======  ==============================================  ========================  ========  ======  =====  ======


4 Decision
==========

The layout meets 833 ps but at one path, which ends at a clock gate: no
floorplan or layer change gives back 175 ps of clock arrival at a gate.
The 1,200 MHz layout keeps the floorplan, clock trunk and power grid of
release 1.2, and R44 builds it at 833 ps to see the paths on its own
placement.
