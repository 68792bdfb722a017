.. ----------------------------------------------------------------------------
.. R08_fitted_wires_and_eco.rst : fitted wires, both corners, hold ECO
.. ----------------------------------------------------------------------------

=============================================
R08 Fitted wires, both corners and hold ECO
=============================================

1 Cause
=======

The extracted figures of R06 and R07 were timed without any wires. The
layout tool hands an extraction to the timer only through a SPEF, and the
route stage never wrote and read one, so its report saw no parasitics at
all:

.. code-block:: text

   [INFO RCX-0045] Extract 106585 nets, 1785294 pieces of metal, 1380349 ccs

The layout tool's next line says that timing and power see no wires until a
SPEF of the extraction is written and read again (its own words are kept in
``tools/log_excerpts.rst``).

The clock insertion of about 229 ps after the route was therefore that of
cells alone, and the global-route estimate of about 433 ps was the nearer
one. The hold miss of -49.0 ps and the setup slack of +104.3 ps of R07 do
not stand.

The flow also timed and repaired the slow corner alone, so hold at the
fast corner, where the SRAM write-data pins need their 50 ps, was never
repaired.

2 Fix
=====

Every change below went into one run.

* The route and ECO stages extract, write and read a SPEF before they
  report (``extract_for_timing`` in ``flow/lib/common.tcl``).
* Every stage loads the SS and FF views as two corners, so repair sees
  setup at SS and hold at FF.
* Per-layer R and C for M2 to M7, and the placement values for signal and
  clock wires, were fitted to the extraction of the R07 route by
  ``scripts/fit_rc.tcl`` and stand in the setup file. They replace the
  kit's values and the clock-tree stage's M5 setting.
* A new ECO stage (``flow/lib/eco.tcl``, ``flow/rxd/eco.tcl``) repairs hold
  on the extracted route and reroutes the nets that it touched, and a final
  stage writes the DEF, netlist and GDS.

The fitted values lie close to the kit's own. The largest changes are M7
resistance (+65%) and M3 capacitance (-13%).

.. table:: Fitted against kit wire values

   =====  ==============  ==============  ==============  ==============
   Layer  Kit R (ohm/um)  Fit R (ohm/um)  Kit C (fF/um)   Fit C (fF/um)
   =====  ==============  ==============  ==============  ==============
   M2     46.2            47.6            0.185           0.188
   M3     36.3            32.3            0.154           0.134
   M4     20.3            25.0            0.189           0.172
   M5     19.3            24.1            0.172           0.165
   M6     11.9            15.9            0.176           0.169
   M7     12.5            20.7            0.147           0.154
   =====  ==============  ==============  ==============  ==============

3 Result
========

The RTL of this run synthesized to 90,530 cells, 23,920 of them
registers. The table below gives each stage at both corners. Hold is the
worse of the two corners.

.. table:: Stages of R08

   ==================  =========  =========  =========  ==========  ==========
   Figure              Placement  Tree       Global     Detailed    ECO,
                                             route      route       extracted
   ==================  =========  =========  =========  ==========  ==========
   WNS (ps)            +44.5      +37.7      +20.8      +17.9       +17.7
   TNS (ps)            0          0          0          0           0
   Hold WNS (ps)       -6.6       +8.0       +9.2       +5.2        +9.8
   Cells               102,587    114,936    119,634    119,634     122,831
   Cell area (um2)     16,883     18,140     18,579     18,579      18,814
   Utilisation         62.1%      63.5%      64.0%      64.0%       64.2%
   SLVT share          6.8%       6.1%       4.4%       4.4%        4.3%
   Overflow (tracks)                         669
   Router markers                                       0           0
   ==================  =========  =========  =========  ==========  ==========

Hold at the fast corner took 10,153 buffers at the tree and 4,583 at
global route. The ECO found no hold miss at its 5 ps margin, but the
layout tool padded 3,511 ends that it judged too narrow for coupling and
added 3,197 buffers. Its reroute of 6,363 nets left no router marker.

Before its repair, global route read +11.5 ps of setup (at
``u_msg.g_mc[0].port_data[127]``) and -8.4 ps of hold at the SRAM write
data:

.. code-block:: text

   0     |  -8.350 | -280.163 | g_pipe\[2\].u_pipe.g_tc\[0\].u_tc.u_macro/wd_in[79]

The routed netlist was proved equal to the RTL (``make equiv``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   boxes, compared at their pins alone: 34

4 Open
======

The full sign-off of this layout, the correlation check and the margin
check are recorded in R09. The tree is still the layout tool's own, from the
south pin, with the SRAM clock pins hung on it afterwards. No trunk along
the spine was drawn.
