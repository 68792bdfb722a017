.. ----------------------------------------------------------------------------
.. R07_n3_flow.rst : the layout at N = 3
.. ----------------------------------------------------------------------------

=================================
R07 Layout at N = 3
=================================

1 Cause
=======

N was set to 3 from the counts of R02, as the value nearest 80,000 cells.
The Makefile now takes N from the RTL's own default. At N = 3 one pipe is
split between the two bands, so the floorplan script was changed to run the
south band east to west whenever a pipe straddles them. Both halves of
pipe 1 then sit at the east end of the spine, beside each other, where
before they lay at opposite corners.

2 Result
========

The RTL of this run synthesized to 86,896 cells, 22,474 of them registers.
``make route`` took 3 min 43 s for the layout stages. The table below gives
each stage.

.. table:: Stages of R07

   ==================  =========  =========  ==============  ==============
   Figure              Placement  Tree       Global route,   Detailed route,
                                             after repair    extracted
   ==================  =========  =========  ==============  ==============
   WNS (ps)            +63.0      +37.8      +27.3           +104.3
   TNS (ps)            0          0          0               0
   Hold WNS (ps)       +5.0       +10.9      +8.7            -49.0
   Cells               97,279     99,564     102,393         102,393
   Cell area (um2)     15,785     16,211     16,448          16,448
   Utilisation         62.0%      62.5%      62.8%           62.8%
   SLVT share          6.7%       7.5%       7.8%            7.8%
   Overflow (tracks)                         690
   Router markers                                            0
   ==================  =========  =========  ==============  ==============

The core is 378.43 um by 236.52 um, with seven facing pairs a band and 34
macros. The floorplan check passed all ten items on ``place.def``, with 16
chains through 22,474 flops. ``make early`` on the same DEF ended SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passed, in
9 minutes.

Before its repair, placement missed at three endpoints by 1.8 ps at most,
the worst ``u_msg.g_mc[2].port_data[127]``. After it, the worst paths run
from ``u_msg.u_buffer.g_slot[6].slot_valid`` to the message-context
registers ``u_msg.g_mc[*].port_data[*]`` (+63.0 ps). On global-route wires
before repair the worst were these:

.. code-block:: text

   u_msg.g_mc[2].port_data[126]               12.83
   g_pipe[1].u_pipe.stage3_word[10]           13.37
   u_msg.u_alloc.g_bank[2].found_row[1]       14.90

After extraction, hold misses at the SRAM write-data pins, which need about
50 ps of hold:

.. code-block:: text

   g_pipe[2].u_pipe.g_tc[1].pin_code[35] -> g_pipe[2].u_pipe.g_tc[1].u_tc.u_macro  -48.97
   g_pipe[2].u_pipe.g_tc[1].pin_code[7]  -> g_pipe[2].u_pipe.g_tc[1].u_tc.u_macro  -45.72

The cause is the one of R06. The global-route estimate of the clock wires
is far above the extracted one, and the flow repairs hold against it.

3 Open
======

The per-layer RC fit to extraction and a hold repair on the routed,
extracted database are still to come. The power feeds in
``signoff/rxd.toml`` were written from this floorplan and were not yet
judged by the drop analysis.
