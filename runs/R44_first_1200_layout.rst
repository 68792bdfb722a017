.. ----------------------------------------------------------------------------
.. R44_first_1200_layout.rst : first layouts at 1,200 MHz (R44, R45)
.. ----------------------------------------------------------------------------

=============================================
R44 First layouts at 1,200 MHz (R44 and R45)
=============================================

1 Runs
======

R44 is the flow of ``1f64f32``, the function of release 1.2 in the RTL
with ``core_clk`` at 833 ps, on the floorplan, clock trunk, power grid and
settings of the 1.2 base. R45 is the same RTL with the flow settings of
``f063dfd`` (port buffers kept, layer values fitted to sign-off's
extraction with no scale, every hold round on sign-off's extraction; flow
notes, section 3.4). Both ran in an earlier session; their builds did not
survive a change of machine, and only the figures noted then stand:

.. code-block:: text

   R44  detailed route  setup +12.8 ps; core_clk tree of 1,840 buffers
   R45  ECO             setup -22.7 ps on sign-off's extraction; core_clk tree of 3,757 buffers in 13 to 16 levels

R44's placement was built again in this session on 2 threads: the
floorplan holds 92,118 cells against the 1.2 base's 91,326, and the
placement 105,108 cells, 17,171.8 um2, SLVT 8.85%, setup +7.3 ps on the
placement estimate with ideal clocks, and its paths were listed from that
database with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``.

2 Paths at the first placement
==============================

The ten worst setup paths of each group at SS on the placement estimate
(ideal clocks, so a clock gate's early clock does not show):

.. code-block:: text

   Worst setup paths, input group

   =========  =====  ==============================  =====  ========  ======  =====  ======
   Start      Stage  End                             Stage  Slack ps  Corner  Depth  Wire %
   =========  =====  ==============================  =====  ========  ======  =====  ======
   cpl_ready  port   u_cpl.count[4]$_DFF_P_          u_cpl  +45.2     SS      12     13
   cpl_ready  port   u_cpl.count[5]$_DFF_P_          u_cpl  +51.5     SS      11     13
   cpl_ready  port   u_cpl.sent_count[1]$_SDFF_PP0_  u_cpl  +72.0     SS      7      22
   cpl_ready  port   u_cpl.sent_count[0]$_SDFF_PP0_  u_cpl  +75.1     SS      7      22
   cpl_ready  port   u_cpl.head[4]$_DFFE_PP_         u_cpl  +84.9     SS      9      19
   cpl_ready  port   u_cpl.head[3]$_DFFE_PP_         u_cpl  +85.3     SS      9      19
   cpl_ready  port   u_cpl.second_valid$_DFFE_PP_    u_cpl  +86.0     SS      9      19
   cpl_ready  port   u_cpl.count[0]$_DFF_P_          u_cpl  +87.7     SS      10     8
   cpl_ready  port   u_cpl.head[1]$_DFFE_PP_         u_cpl  +88.2     SS      9      19
   cpl_ready  port   u_cpl.count[3]$_DFF_P_          u_cpl  +89.5     SS      9      15
   =========  =====  ==============================  =====  ========  ======  =====  ======

   Worst setup paths, output group

   ==================================  ========  ==============  =====  ========  ======  =====  ======
   Start                               Stage     End             Stage  Slack ps  Corner  Depth  Wire %
   ==================================  ========  ==============  =====  ========  ======  =====  ======
   u_cpl.beat_first[103]$_DFF_P_       u_cpl     cpl_data[103]   port   +21.1     SS      7      13
   u_cpl.beat_first[106]$_DFF_P_       u_cpl     cpl_data[106]   port   +26.7     SS      6      16
   u_return.result0_word[139]$_DFF_P_  u_return  res0_data[139]  port   +33.5     SS      7      15
   u_return.result0_word[127]$_DFF_P_  u_return  res0_data[127]  port   +34.1     SS      6      15
   u_return.result0_word[122]$_DFF_P_  u_return  res0_data[122]  port   +34.8     SS      8      16
   u_return.result0_word[116]$_DFF_P_  u_return  res0_data[116]  port   +36.8     SS      6      15
   u_upd.upd_ready$_DFF_P_             u_upd     upd_ready       port   +36.9     SS      8      29
   u_return.result0_word[103]$_DFF_P_  u_return  res0_data[103]  port   +43.2     SS      6      19
   u_return.result0_word[126]$_DFF_P_  u_return  res0_data[126]  port   +43.6     SS      6      17
   u_return.result1_word[21]$_DFF_P_   u_return  res1_data[21]   port   +44.4     SS      4      19
   ==================================  ========  ==============  =====  ========  ======  =====  ======

   Worst setup paths, macro group

   =====================================  =============  ==============================================  =======  ========  ======  =====  ======
   Start                                  Stage          End                                             Stage    Slack ps  Corner  Depth  Wire %
   =====================================  =============  ==============================================  =======  ========  ======  =====  ======
   g_pipe[0].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[0].u_pipe.stage6_tc_syndrome[3]$_DFF_P_  stage 6  +7.5      SS      10     2
   g_pipe[2].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[5]$_DFF_P_  stage 6  +8.2      SS      10     1
   g_pipe[0].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[0].u_pipe.stage6_tc_syndrome[7]$_DFF_P_  stage 6  +13.4     SS      10     2
   g_pipe[0].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[0].u_pipe.stage6_tc_syndrome[5]$_DFF_P_  stage 6  +14.4     SS      10     3
   g_pipe[2].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[2].u_pipe.stage6_tc_syndrome[4]$_DFF_P_  stage 6  +14.5     SS      10     2
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[5]$_DFF_P_  stage 6  +16.2     SS      10     5
   g_pipe[0].u_pipe.g_tc[3].u_tc.u_macro  stage 4 macro  g_pipe[0].u_pipe.stage6_tc_syndrome[4]$_DFF_P_  stage 6  +16.4     SS      11     2
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[0]$_DFF_P_  stage 6  +17.3     SS      9      4
   g_pipe[0].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[0].u_pipe.stage6_tc_syndrome[1]$_DFF_P_  stage 6  +18.5     SS      10     2
   g_pipe[1].u_pipe.g_tc[2].u_tc.u_macro  stage 4 macro  g_pipe[1].u_pipe.stage6_tc_syndrome[7]$_DFF_P_  stage 6  +18.5     SS      11     4
   =====================================  =============  ==============================================  =======  ========  ======  =====  ======

   Worst setup paths, register group

   ============================================  ========================  ============================================  =======================  ========  ======  =====  ======
   Start                                         Stage                     End                                           Stage                    Slack ps  Corner  Depth  Wire %
   ============================================  ========================  ============================================  =======================  ========  ======  =====  ======
   u_msg.u_alloc.g_bank[3].free_map[0]$_DFF_P_   u_msg.u_alloc.g_bank[3]   u_msg.u_alloc.g_bank[3].found_row[0]$_DFF_P_  u_msg.u_alloc.g_bank[3]  +9.2      SS      14     2
   u_msg.u_alloc.g_bank[0].free_map[16]$_DFF_P_  u_msg.u_alloc.g_bank[0]   u_msg.u_alloc.g_bank[0].found_row[0]$_DFF_P_  u_msg.u_alloc.g_bank[0]  +18.5     SS      14     1
   u_msg.u_alloc.g_bank[3].free_map[0]$_DFF_P_   u_msg.u_alloc.g_bank[3]   u_msg.u_alloc.g_bank[3].found_row[1]$_DFF_P_  u_msg.u_alloc.g_bank[3]  +20.4     SS      14     2
   u_msg.u_alloc.g_bank[1].free_map[16]$_DFF_P_  u_msg.u_alloc.g_bank[1]   u_msg.u_alloc.g_bank[1].found_row[2]$_DFF_P_  u_msg.u_alloc.g_bank[1]  +26.3     SS      15     1
   u_msg.u_buffer.g_slot[3].slot_valid$_DFF_P_   u_msg.u_buffer.g_slot[3]  u_msg.g_mc[0].port_data[120]$_DFF_P_          u_msg.g_mc[0]            +27.3     SS      20     5
   u_msg.u_buffer.g_slot[3].slot_valid$_DFF_P_   u_msg.u_buffer.g_slot[3]  u_msg.g_mc[0].port_data[121]$_DFF_P_          u_msg.g_mc[0]            +27.9     SS      20     5
   u_msg.u_alloc.g_bank[1].free_map[0]$_DFF_P_   u_msg.u_alloc.g_bank[1]   u_msg.u_alloc.g_bank[1].found_row[1]$_DFF_P_  u_msg.u_alloc.g_bank[1]  +29.3     SS      15     3
   u_msg.u_buffer.g_slot[0].slot_id[1]$_DFF_P_   u_msg.u_buffer.g_slot[0]  u_msg.g_mc[0].port_data[124]$_DFF_P_          u_msg.g_mc[0]            +30.6     SS      19     4
   u_msg.u_buffer.g_slot[3].slot_valid$_DFF_P_   u_msg.u_buffer.g_slot[3]  u_msg.g_mc[0].port_data[127]$_DFF_P_          u_msg.g_mc[0]            +31.1     SS      20     4
   u_msg.u_buffer.g_slot[2].slot_id[1]$_DFF_P_   u_msg.u_buffer.g_slot[2]  u_msg.g_mc[2].port_data[121]$_DFF_P_          u_msg.g_mc[2]            +34.3     SS      22     4
   ============================================  ========================  ============================================  =======================  ========  ======  =====  ======


3 Findings
==========

- Macro group, stage 4 to stage 6: the target-context and SRQ read data
  through syndrome to ``stage6_*_syndrome``, +7.5 ps at placement with ten
  or eleven cells and 1% to 5% of wire; R43 shows these at +48.8 ps and
  more once sized and routed. Left to the flow.
- Register group, message unit: the bank allocator's ``found_row``
  search (14 to 15 cells) and the buffer slots to ``port_data`` (20 to 22
  cells), +9.2 to +34.3 ps, wire under 5%: logic depth, which the flow's
  sizing meets (R46 onward).
- Input group, ``cpl_ready``: +45.2 ps at placement to the counters, but
  R43 and R44 show that the same input ends at the completion beat's clock
  gate, whose clock arrives 175 ps ahead of the registers. In R45 the tree
  grew to 3,757 buffers in 13 to 16 levels as it tried to build that gate's
  clock late, and the ECO ended at -22.7 ps: no floorplan, clock or flow
  setting moves a gate's clock later without moving its registers' too.

4 Decision
==========

The completion beat's select moves from the clock gate's enable to the
beat registers' data (``1d9d4a5``; design review, section 7, G1), and the
flow settings of R45 stay. R46 builds that RTL.
