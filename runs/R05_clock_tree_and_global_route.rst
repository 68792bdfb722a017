.. ----------------------------------------------------------------------------
.. R05_clock_tree_and_global_route.rst : N = 4 through global route
.. ----------------------------------------------------------------------------

==============================================
R05 Clock tree and global route at N = 4
==============================================

1 Cause
=======

The RTL had changed since R03 (89,330 cells after synthesis, against
89,129), and the setup file gained the global-route settings, so every
stage ran again: ``make grt``. This run is the first with a clock tree and
with timing on global-route wires.

The tree is built with the SRAM clock pins detached. They join the nearest
leaf net of their own clock afterwards, and the layout tool's tree repair
evens out what that adds. Port budgets then count from the tree's mean
arrival, as the constraints are read again with ``clock_tree_built`` set.

2 Result
========

The table below gives the figures of each stage, from its
``reports/figures.txt``.

.. table:: Stages of R05

   ==================  =========  =========  =========  ==============
   Figure              Placement  Tree       Global     Global route,
                                             route      after repair
   ==================  =========  =========  =========  ==============
   WNS (ps)            +46.5      +32.4      +1.6       +34.4
   TNS (ps)            0          0          0          0
   Hold WNS (ps)       +3.5       +8.1                  +9.3
   Cells               100,632    103,683               107,893
   Cell area (um2)     16,570     17,055                17,402
   Utilisation         62.3%      62.9%                 63.2%
   SLVT share          4.4%       5.8%                  6.7%
   Overflow (tracks)                         554        514
   ==================  =========  =========  =========  ==============

Before its repair, placement missed at one endpoint, ``scan_out[2]``, by
7.7 ps. The tree of ``core_clk`` has 24,556 sinks with a latency of 338 to
366 ps. Clock gates are reached about 175 ps ahead of their registers, which
the tree builder reports as skew.

On global-route wires the worst paths end at the target-context syndrome
registers, as in R03:

.. code-block:: text

   g_pipe[3].u_pipe.stage6_tc_syndrome[5]  slack 1.57
   g_pipe[3].u_pipe.stage6_tc_syndrome[0]  slack 5.93
   u_msg.credits[5]                        slack 8.79

Hold repair with the 6 ps margin added 4,174 buffers in its last round,
where only 72 endpoints failed, by 0.05 ps at most. Most of them pad scan
paths, whose hold arcs are timed in the functional mode too. Global routing
leaves 514 tracks over the adjusted capacity on 498 gcell edges, each with
free tracks left, and the tightest spot lies at the middle of the spine.

3 Not checked
=============

Nothing is detail-routed yet, so the overflow and the slack of the last
column are estimates of global routing. The tree was judged with one
corner loaded, and shift mode was not timed in the flow.
