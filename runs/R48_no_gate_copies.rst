.. ----------------------------------------------------------------------------
.. R48_no_gate_copies.rst : the tree without copied clock gates
.. ----------------------------------------------------------------------------

=========================================
R48 The tree without copied clock gates
=========================================

1 Run
=====

R48 is ``make final`` on 4 threads at ``04d9ef6`` with the hook folder
holding the hold-repair options alone. The removed hook file held two
options of the tree builder: the copying of clock gates and the latency
option that builds the SRAM clock pins ahead of the registers. R48 lacks
both. It ran beside R46. Its build was afterwards rebuilt with the
copying hook by a make run that did not name the hook folder, so its
databases are R46's; its figures below are those of its log. R49 builds
the same flow (``8611f3c``, the hook removed) on 8 threads from a clean
checkout, and gives the same figures at every stage.

2 Stage figures
===============

.. code-block:: text

   Stage      Setup    Hold    Cells     Area (um2)  SLVT
   floorplan  -61.2    -11.6   92,752    16,216.2     0.00%
   place      +42.2     -6.7   104,363   17,129.4     9.28%
   cts        +28.9    -45.8   105,843   17,482.4     8.42%
   grt        +35.3    -47.6   106,021   17,655.8    14.55%
   route      +44.5    -45.8   106,021   17,655.8    14.55%
   eco        +51.1     +2.1   107,608   17,770.3    14.34%

The ``core_clk`` tree has 1,626 buffers, 1,403 of them at leaves, in 8 to
10 levels, latency 369.8 to 391.9 ps and skew 22.1 ps, wire 89,999 um;
the ``ring_clk`` tree 29 buffers.

3 Against R46
=============

Without copies the tree has 348 more buffers but a skew of 22.1 ps
against 59.5 ps, setup after the ECO is +51.1 ps against +30.4 ps, and
cell area is 38.0 um2 more (17,770.3 against 17,732.3 um2). Hold cells
rise from 574 to 1,924, mostly at macro pins (1,533 against 83; R49).
The cause is the lost latency option: R46 built the SRAM clock pins
40 ps ahead of the registers, R48 builds them with the registers, and
the ECO then mends the SRAM inputs' hold with cells. R50 restores that
option alone. SLVT rises from 10.9% to 14.3%, from the global-route
repair's threshold swaps (9,078 of 14,975 changes). All stay within the
specification's limits.

4 Decision
==========

The copying hook is removed (``8611f3c``), so that every register of the
netlist is one of the RTL and ``make equiv`` can decide; R49 signs off
that flow.
