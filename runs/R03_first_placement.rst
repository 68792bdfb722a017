.. ----------------------------------------------------------------------------
.. R03_first_placement.rst : first placement of rxd at N = 4
.. ----------------------------------------------------------------------------

=================================
R03 First placement at N = 4
=================================

1 Cause
=======

This run takes the netlist of R02 at N = 4 through ``make place``: the
floorplan from the measured cell area, macro bands, pins and grid, the swap
of every flop for its scan twin, global placement, scan stitching by
location, port buffers, design repair and setup repair with the placement
margin of 20 ps. It is judged at the slow corner with ideal clocks, 5% OCV,
10% on the SRAM views and 27 ps of setup uncertainty.

2 Result
========

The figures below come from ``build/flow/place/reports/figures.txt`` and
from the repair's own table.

.. table:: Placement at N = 4

   ==============================  ===================  ==================
   Figure                          Before setup repair  After setup repair
   ==============================  ===================  ==================
   WNS (ps)                        -90.2                +57.3
   TNS (ps)                        -663.9               0
   Failing endpoints               9                    0
   Hold WNS (ps)                                        +14.1
   Cells                                                100,919
   Cell area (um2)                                      16,624
   Utilisation                                          62.4%
   SLVT share                                           5.3%
   ==============================  ===================  ==================

The outline is 380.16 um by 237.60 um, with seven facing pairs a band and
channels of 14.96 um. The 24,712 flops were swapped and stitched into 16
chains, 15 on ``core_clk`` and one on ``ring_clk``. Repair added 402 input
and 645 output buffers at the ports, and 273 buffers for slew.

Before repair, the worst path ran from a target-context macro of pipe 3
into ``g_pipe[3].u_pipe.stage6_tc_syndrome[6]``. After it, the three worst
paths were these:

.. code-block:: text

   u_msg.u_alloc.g_bank[0].free_map[32]    -> u_msg.u_alloc.g_bank[0].found_row[3]   +57.28
   g_pipe[3].u_pipe.stage6_tc_syndrome[4]  -> g_pipe[3].u_pipe.item_reason[0]         +61.00
   g_pipe[1].u_pipe.g_tc[3].u_tc.u_macro   -> g_pipe[1].u_pipe.stage6_tc_syndrome[7]  +61.47

The third runs from the macro's clock (239.8 ps to ``rd_out``, with the 10%
derate) through an AO32, an AO221 and eight XOR and XNOR gates into the
syndrome register, so the raw read data is not registered beside the macro
before its syndrome.

3 Checks
========

``make check-floorplan`` passed all ten items on ``place.def``.
``signoff run signoff/rxd.toml --early build/flow/place/place.def`` ended
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed, in 10 minutes.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 573 s
   PASS  constrained  19 of 19 items passed, 574 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  sdc          23 of 23 items passed, 576 s

4 Not checked
=============

The clocks are ideal here. Routing congestion was not measured, and the
design list then lacked ``rtl/rxd_alloc.v`` and ``rtl/rxd_msg_buffer.v``, so
the run named the RTL files on make's command line.
