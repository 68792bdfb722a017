.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Ljutomer-RXD Integration Notes
==============================

1 Block
=======

``rxd`` is delivered as a hard block of 386.208 um by 243.000 um, with a
core of 381.888 um by 238.680 um inside a 2.16 um pin margin. Its ports,
word formats, registers and outcomes are defined in the Ljutomer-RXD
Interface. ``make views`` builds the hand-off views from the routed layout
of the release: GDS, abstract LEF, the final netlist, Liberty timing views
at SS and FF, the SPEF of each corner and the SDC of each mode at each
corner. Each timing view is written in a session that loads only its own
corner's Liberty, because with both corners loaded the fast view takes the
slow clock-to-output and would hide hold misses at the top. None of the
views is kept in the repository.

2 Neighbours
============

The block expects the neighbours below. Every port is registered next to its
pin except ``cpl_ready``.

=================================  ======  =================================================
Neighbour                          Edge    Ports and expectations
=================================  ======  =================================================
Receive transport                  west    ``hdr*`` in, ``dfr*`` out. The transport keeps a
                                           header for 12 cycles and retries or drops it on
                                           a defer of its lane.
Payload delay line, DMA writes     east    ``res*``. The delay line is 12 cycles long and
                                           pairs a result with its payload by lane and cycle.
Completion queues                  east    ``cpl*``, valid/ready. ``cpl_ready`` must settle
                                           450 ps before the clock edge.
Command processor                  north   ``upd*``, valid/ready.
Register ring                      south   ``ring_*`` on ``ring_clk``. The node number is
                                           the parameter ``RING_NODE`` (0).
Clock and reset generation         south   ``core_clk``, ``ring_clk``, ``core_rst_n``,
                                           ``ring_rst_n``, ``scan_*``.
=================================  ======  =================================================

3 Pins
======

Pins stand on the die edge, 0.4 um deep, with the layers below. Positions
run along the edge from the south-west corner, in um, and are those of the
layout of run R33, unchanged since R19: the 1,221 pins of release 1.4 (R54)
stand where those of the 1.2 base stand, layer and shape included. Bits
run upward with the position.

=================================  =====  ====  ======  ================  ==========
Ports                              Edge   Pins  Layers  Position (um)     Budget
=================================  =====  ====  ======  ================  ==========
``hdr0_valid``, ``hdr0_data``      west   129   M4, M6  1.98 to 101.63    360 ps in
``hdr1_valid``, ``hdr1_data``      west   129   M4, M6  102.42 to 202.06  360 ps in
``dfr0_*``, ``dfr1_*``             west   50    M4, M6  202.86 to 240.98  410 ps out
``res0_*``, ``res1_*``             east   322   M4, M6  1.98 to 134.48    410 ps out
``cpl_valid``, ``cpl_data``        east   257   M4, M6  134.89 to 240.59  450 ps out
``cpl_ready``                      east   1     M6      240.98            450 ps in
``upd_*``                          north  194   M5, M7  1.98 to 384.21    450 ps
``ring_in_*``                      south  51    M5, M7  170.19 to 191.76  3.2 ns in
clocks, resets, ``scan_en``        south  5     M5, M7  192.20 to 193.93  none
``ring_out_*``                     south  51    M5, M7  194.38 to 215.95  3.2 ns out
``scan_in[0:14]``                  south  15    M5      8.51 to 364.96    none
``scan_out[0:14]``                 south  15    M5      21.28 to 377.68   none
``scan_in[15]``, ``scan_out[15]``  south  2     M5, M7  169.76, 216.38    none
=================================  =====  ====  ======  ================  ==========

The ring, clock, reset and enable pins stand in one window 0.432 um apart,
centred on the channel of the south band that holds the ring node. Each core
chain's scan input and output stand under the west and east halves of the
chain's slice of the core.

4 Timing at the boundary
========================

Budgets are external delays in ``func`` mode, counted from the mean clock
arrival at the block's port registers. The budgets assume that each input is
driven by a BUFx2 of the RVT library and that each output drives 5 fF. A
neighbour with a weaker driver or a larger load must take the difference out
of its own share. In ``shift`` mode both clocks run at 10 ns with
``scan_en`` high, and every port has a budget of 3.0 ns.

The resets are asynchronous at their pins and synchronised inside. They are
bounded by a maximum delay of one ``core_clk`` period (833 ps) to their first
synchroniser stage, with no clock latency counted. The Liberty views cannot
carry that bound, so a top must constrain ``core_rst_n`` and ``ring_rst_n``
from this figure and not from the views (run R24).

5 Clocks
========

``core_clk`` runs at 1,200 MHz (833 ps) from release 1.3 on, and ``ring_clk``
at 125 MHz (8 ns), both at SS, 0.63 V, 100 C; the clock uncertainty is
27 ps for setup and 8 ps for hold. The table gives the insertion delay
from each clock pin to the block's registers and the skew among them, on
the routed layout of run R54 at each corner, timed as ``make
clock-figures`` does on sign-off's extraction, from the Ljutomer-RXD
Specification, section 5.2. A top balances its own registers that exchange
data with the block against these insertion delays.

=========  ======  ====================  ============  =========  =================
Clock      Corner  Insertion delay (ps)  Mean (ps)     Skew (ps)  Port registers,
                                                                  largest offset
=========  ======  ====================  ============  =========  =================
core_clk   SS      447.0 to 476.3        463.9         29.2       16.8 ps
core_clk   FF      267.1 to 295.6        280.4         28.5       12.0 ps
ring_clk   SS      161.8 to 166.9        163.6         5.0        2.5 ps
ring_clk   FF      90.1 to 93.4          92.0          3.3        1.9 ps
=========  ======  ====================  ============  =========  =================

The SRAM clock pins are clocked ahead of the registers, at a mean of
429.7 ps at SS (34.2 ps ahead) and 260.6 ps at FF (19.8 ps ahead), for a
planned lead of 40 ps at SS. Clock gates branch off earlier, from 237.4 ps
at SS.

``core_clk`` and ``ring_clk`` are asynchronous to each other. The only
crossings are the ring handshake, the core's reset and sweep state, and the
two resets, each through a two-stage synchroniser (Specification, section
5.3). No path between the clocks needs timing at the top.

6 Reset sequence
================

After ``core_rst_n`` rises, the block sweeps every macro for 256 cycles and
defers every header with reason INIT. Software should wait for
``STATUS.init_done`` before it writes contexts through the update port,
because ``upd_ready`` stays low until then. All contexts start invalid, so a
header to a context that has not been written is deferred with DOMAIN. Each
reset can be asserted alone; the behaviour of each is given in the
Interface, section 9.

7 Scan
======

The block has 16 scan chains of mux-scan flops, each on one clock, with no
lockup latch. Chains 0 to 14 hold the ``core_clk`` registers and chain 15
the 156 ``ring_clk`` registers. ``scan_en`` high selects shift in both
clocks. Every chain inverts, because the kit's scan flop has only an
inverted output. ``make scan-shift`` shifts a pattern through every chain.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The standard-cell rails
run on M1 and M2, with straps on M5 to M9. The top reaches the block on M9,
whose straps run north to south, 2 um wide, three for each rail in every
50 um: one under the rail's bumps and one 15.5 um either side of it, clear of
the other rail's pads. M8 straps run east to west under them in the same
pattern. Sign-off
fed each rail at bumps 50 um apart, one at each crossing of the rail's own
M9 strap with an M8 strap on a bump row, as points along the M9 strap under
a 16 um pad. The table gives the strap centres of the bumps that sign-off
assumed, in um from the die's south-west corner.

======  ===================================  ====================================
Rail    M9 strap x                           Bump rows y
======  ===================================  ====================================
VDD     38.86 + 50 k, k = 0 to 6             38.86 + 50 k, k = 0 to 4
VSS     13.86 + 50 k, k = 0 to 7             13.86 + 50 k, k = 0 to 4
======  ===================================  ====================================

The power and drop figures of the sign-off run stand in the README with the
run that made them. The SRAMs count at 3 mW for each 256x128 and 2 mW for
each 256x64, as the specification's drop limit states.

9 Keep-outs
===========

The 34 SRAMs lie inside the core in two bands along the north and south
edges, with a 1 um halo and M1 to M4 blocked over them. Signals route on M1
to M7; M8 and M9 carry the grid only. A top must leave the block's area free
of its own wires on M1 to M9 except to reach its pins and the M9 straps.

10 Known limits of the views
============================

- The SRAMs have typical-only Liberty, derated by 10% at the slow and fast
  corners. Timing through them is an estimate.
- The Liberty views include the 5% derates in their checks but give their
  clock-to-output arcs nominal. A top must derate the block instance by 5%
  on cell delays and must not derate its checks (run R24).
- The reset inputs' bound is not in the views (section 4).
- On the layout of release 1.4 (run R54) the views compare with sign-off
  within 5 ps at every port but the two resets and five inputs:
  ``hdr1_data[59]``, ``hdr1_data[60]``, ``hdr1_data[63]``,
  ``hdr1_data[72]`` and ``cpl_ready``. The four header bits are among 32
  inputs that drive a repair buffer 10 to 149 um inside the core, not a
  buffer at their pin, and the views lump that wire into the pin; the
  cause at ``cpl_ready``, whose buffer stands at its pin, was not traced.
  The largest differences are 14.4 ps less input setup and 12.7 ps more
  input hold in the view at ``hdr1_data[63]`` (SS), 9.1 ps more input hold
  at ``hdr1_data[72]`` (FF) and 5.7 ps less input hold at ``cpl_ready``
  (SS). A top must take 13 ps off the hold slack that the views give at
  these five ports, or time them from the block's netlist and SPEF.
  Outputs agree within 1.1 ps. The shift mode and the typical corner were
  not compared.
- On the layout of release 1.2 (run R39) the views compared with sign-off
  within 5 ps at every port but the two resets and ``upd_data[49]``
  (10.6 ps), whose first buffer a repair had moved 90 um into the core.
- Every figure that rests on the SRAMs' views, including power and drop, is
  an estimate. The items that remain open stand in the README.

11 Register change in release 1.2
=================================

Release 1.2 made this change in metal alone on the spare cells of its
base. From release 1.3 on it is in the RTL, with the same register map and
behaviour, and no spare cell is used.

Release 1.2 adds the uncorrectable-error alarm in bit 1 of ``ECC_ALARM``
(0x21). Every other register, address, reset value and bit keeps its meaning.
``ID`` reads the same in both releases and does not tell them apart. The
table compares what software sees in the register.

====  ============================  =============================================
Bit   Release 1.1                   Releases 1.2 to 1.4
====  ============================  =============================================
0     correctable-error alarm       unchanged
1     reads 0, writes ignored       uncorrectable-error alarm, set when
                                    ``ECC_UNCORRECTED`` counts an error, cleared
                                    by writing 1
31:2  read 0                        read 0
====  ============================  =============================================

Software that clears bit 0 by writing 1 to it alone is unaffected. Software
that writes all ones to clear the register now clears bit 1 as well, and
should write only the bit that it has handled. A driver that reads bit 1 on
release 1.1 always finds it clear, and must there poll ``ECC_UNCORRECTED`` to
see uncorrectable errors. The exact rules, and the case of a clear in the
cycle of an error, stand in the Interface, section 10.4.

12 Spare cells
==============

From release 1.2 on, the layout holds 83 groups of spare cells for later
changes of function in metal alone. Each group stands in one row, its
cells side by side, and is placed fixed before the logic. In the
1,200 MHz layout every logic cell lies within 24.2 um of a group centre,
95% of them within 20.1 um, and the median is 13.0 um (run R54); no spare
cell is used. The groups and their centres are listed in the Spare Cell
Groups document, which ``make spares SPARE_LIST=doc/spare_groups.rst``
writes from the final layout.

Each group holds the cells below, named ``spare_NNN_ROLE`` after the group
number and the role.

==========  ========================  ================================================
Role        Cell                      Connections in the base
==========  ========================  ================================================
tie         TIELOx1_ASAP7_75t_R       drives net ``spare_NNN_low``
nand2_0/1   NAND2x1_ASAP7_75t_R       both inputs on ``spare_NNN_low``, output free
nor2_0/1    NOR2x1_ASAP7_75t_R        both inputs on ``spare_NNN_low``, output free
inv_0/1     INVx1_ASAP7_75t_R         input on ``spare_NNN_low``, output free
buf_0/1     BUFx2_ASAP7_75t_R         input on ``spare_NNN_low``, output free
flop        SDFHx1_ASAP7_75t_R        D on ``spare_NNN_low``, clock on an ungated
                                      ``core_clk`` leaf, SI and SE in a scan chain
==========  ========================  ================================================

The flop has no reset, so a register built from it takes a synchronous
reset from the gates. Its output QN drives the next scan input of its
chain, and a change may load it further. The ring registers lie within
13.5 um of a group (run R54), so no group stands in the ``ring_clk`` domain.

Release 1.2 wrote its change as a patch file, one connection a line,
applied by a patch stage on the routed base and held to the base by a
metal-only check; those stand in its own commit. The 1,200 MHz grade is a
new layout of every mask and has no patch stage, so a later change in
metal alone on it needs that stage again.
