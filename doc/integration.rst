.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

=============================
Ljutomer-RXD Integration Notes
=============================

1 Block
=======

``rxd`` is delivered as a hard block with its GDS, LEF, Liberty for the slow
and fast corners, the final netlist, SPEF and the SDC of each mode. Its ports,
word formats, registers and outcomes are defined in the Ljutomer-RXD
Interface. The block has a single supply pair, ``VDD`` and ``VSS``, fed from
M9.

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

3 Timing at the boundary
========================

Budgets are external delays in ``func`` mode, counted from the mean clock
arrival at the block's port registers. The table gives the delay that the
outside may take.

================================  =========  ===========
Ports                             Direction  Budget
================================  =========  ===========
``hdr*``                          in         360 ps
``dfr*``, ``res*``                out        410 ps
``cpl*``, ``upd*``                in, out    450 ps
``ring_in*``, ``ring_out*``       in, out    3.2 ns
================================  =========  ===========

The resets are asynchronous at their pins and synchronised inside. In
``shift`` mode both clocks run at 10 ns with ``scan_en`` high, and every port
has a budget of 3.0 ns.

4 Bring-up
==========

After ``core_rst_n`` rises, the block sweeps every macro for 256 cycles and
defers every header with reason INIT. Software should wait for
``STATUS.init_done`` before it writes contexts through the update port,
because ``upd_ready`` stays low until then. All contexts start invalid, so a
header to a context that has not been written is deferred with DOMAIN.
