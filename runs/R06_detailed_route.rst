.. ----------------------------------------------------------------------------
.. R06_detailed_route.rst : first detailed route of rxd at N = 4
.. ----------------------------------------------------------------------------

===================================
R06 First detailed route at N = 4
===================================

1 Cause
=======

The first ``make route``, on the layout of R05, stopped before routing. The
router found no access point for 3,782 pins of the north band's macros:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_msg.g_mc\[0\].u_mc.u_macro/rd_out[0] (fakeram_256x128).
   3782 pins have none (fakeram_256x128/addr_in[0] FS: 5, ... fakeram_256x64/we_in S: 4).

Those macros are flipped in y (MX and R180). Their M4 pins then lie half an
M4 pitch (24 nm) off the tracks when the macro's origin is a multiple of
the pitch, which the old outline gave them. A second try on a core height of
an odd multiple of 1.08 um routed with 67 markers left: pins on the die edge
against via stacks of the M5 and M6 straps at the core edge, and M4 pins of
stacked SRQ macros meeting across their abutment.

.. code-block:: text

   52 violation type: Lef58EolKeepOut   srcs: net:hdr0_data[1] net:VDD  on Layer M4
    8 violation type: Metal Spacing     srcs: net:upd_data[4] net:VDD   on Layer M6
    7 violation type: Short             srcs: net:_027909_ inst:g_pipe\[2\].u_pipe.g_srq\[0\].u_srq.u_macro on Layer M4

2 Fix
=====

The floorplan script now makes the core height an odd multiple of 1.08 um,
puts a margin of 2.16 um between the core and the die edge that holds the
pins, and leaves 0.96 um (two M4 pitches) between stacked SRQ macros. The
filler list takes every threshold flavour, as the SLVT rows had none. The
cell growth that sizes the outline was set to the 10.4% measured in R05.

3 Result
========

The RTL had changed again (90,932 cells), so every stage ran. The whole
layout, from placement to the extracted route, took 3 min 36 s on 8
threads, the detailed route 25 s of it. The table below gives each stage.

.. table:: Stages of R06

   ==================  =========  =========  ==============  ==============
   Figure              Placement  Tree       Global route,   Detailed route,
                                             after repair    extracted
   ==================  =========  =========  ==============  ==============
   WNS (ps)            +36.0      +35.3      +22.8           +94.9
   TNS (ps)            0          0          0               0
   Hold WNS (ps)       +5.1       +8.0       +14.3           -71.4
   Utilisation         61.9%      62.5%      62.8%           62.8%
   SLVT share          5.4%       --         --              8.4%
   Overflow (tracks)                         324
   Router markers                                            0
   ==================  =========  =========  ==============  ==============

The floorplan check passed all ten items on both ``place.def`` and
``route.def``, the chains included.

The hold misses after extraction are all on input ports. The worst ends at
``u_msg.tc_armed`` from ``scan_in[6]`` and at ``u_steer.in1_header[57]``
from ``hdr1_data[57]``. The same two paths, timed on the same database with
global-route parasitics in place of extraction, meet hold:

.. table:: One database, two estimates of its wires

   =============================  ==================  ==================
   Figure                         Global-route RC     Extracted
   =============================  ==================  ==================
   Mean ``core_clk`` arrival      433 ps              229 ps
   ``u_msg.tc_armed`` hold slack  +66.2 ps            -71.4 ps
   ``u_steer.in1_header[57]``     +45.5 ps            -48.3 ps
   =============================  ==================  ==================

The global-route estimate puts the tree's insertion delay near twice the
extracted one. Every repair before the route is made against that
estimate, and the input budgets count from the mean arrival. So the port
registers' hold was repaired against the wrong tree.

4 Open
======

Per-layer R and C for placement and global routing are still the kit's,
not fitted to extraction. That fit, and a hold repair after extraction on
the routed database, come next. Shift mode was not timed by the flow, and
no sign-off timing run was made on the route.
