.. ----------------------------------------------------------------------------
.. R02_first_synthesis.rst : first synthesis of the RTL at each N
.. ----------------------------------------------------------------------------

==========================================
R02 First synthesis at every pipe count
==========================================

1 Cause
=======

The pipe count N is set by the first synthesis, to the value that brings
the block nearest 80,000 cells. The RTL was synthesized at every accepted N
with the project's synthesis settings: registers kept with their names and
polarity, LVT and RVT cells, and the cells of ``flow/rxd/setup.tcl`` barred.
N = 4 went to ``build/flow/synth`` and the others to ``build/flow/pipesN``.

2 Result
========

The counts below include the buffers that synthesis leaves to layout. Cell
area is that of the standard cells, without the macros.

.. table:: Synthesis by pipe count

   ====  ======  =======  =========  =============  =================
   N     Macros  Cells    Registers  Cell area      Distance from
                                     (um2)          80,000 cells
   ====  ======  =======  =========  =============  =================
   2     28      73,388   19,897     11,481         6,612
   3     34      83,719   22,546     13,032         3,719
   4     36      89,129   24,712     13,966         9,129
   5     44      101,301  27,583     15,747         21,301
   6     46      106,079  29,770     16,670         26,079
   ====  ======  =======  =========  =============  =================

The estimate of synthesis met 909 ps at every N, with 0 to 11 ps to spare.
Its latest path at N = 4 ran from ``u_msg.u_alloc.g_bank[0].free_map[1]`` to
``u_msg.u_alloc.g_bank[0].found_row[2]``.

N = 3 is nearest 80,000 cells. The layout in R03 was made at N = 4, the
planned value, while the choice stands open.

3 Notes
=======

Synthesis warned that runs from power-up give x at
``g_pipe[0].u_pipe.g_srq[0].u_srq.u_macro`` and other SRQ macro pins, where the RTL has a
value because both arms of a choice agree (``tools/log_excerpts.rst``).
The unknown comes from
``u_init.core_reset`` and a few more registers. This concerns the four-state simulation of
the netlist, not the layout.
