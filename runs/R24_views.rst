.. ----------------------------------------------------------------------------
.. R24_views.rst : hand-off views against sign-off timing
.. ----------------------------------------------------------------------------

==========================================
R24 Hand-off views against sign-off timing
==========================================

1 Cause
=======

Until R24 the timing views were written in one session for each corner,
but both corners read the SPEF of the final stage, which the layout tool's
own extractor writes, and nothing held the views to sign-off. R24 rebuilds
the views of the R10 layout (``build/flow/final``) with ``make views``, in
5 to 6 minutes on 4 threads, and compares their port timing with a sign-off
timing run on the same layout
(``signoff run signoff/rxd.toml --only slack -j 4``). The views are the GDS
and the netlist of the final stage, the abstract LEF, and at SS and at FF
the timing view, the SPEF and the constraints of each mode, with the clocks
propagated.

2 Parasitics
============

Sign-off extracts the ASAP7 layout once, with the kit's OpenRCX rules
(``rcx_patterns.rules``), which hold a single RC model. Each via cut takes
the kit's resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 above), since the technology LEF gives none. The same SPEF
serves the slow, typical and fast corners, so at ASAP7 the minimum and the
maximum RC corner are one extraction. The limits name no corner of their
own.

The layout tool's extractor, with the same rules and via resistances, did
not reproduce that extraction. The table compares the two on the R10 layout.

.. table:: Extraction of the R10 layout

   ===========================  ===============  ===============
   Figure                       Layout tool      Sign-off
   ===========================  ===============  ===============
   Nets                         124,103          123,994
   Capacitance, all nets (pF)   281.9            262.3
   Resistance, all nets (Mohm)  54.46            55.35
   ===========================  ===============  ===============

The layout tool gave 7.5% more capacitance, so the views' extraction now
runs in OpenROAD on the final DEF, as sign-off's does, and writes the SPEF
of both corners. Both files equal sign-off's ``SS.spef`` and ``FF.spef``
byte for byte, apart from the date line. The views are therefore timed on
sign-off's RC at both corners.

3 Comparison
============

``make compare-views`` links the view of each corner as the only cell of a
top, reads sign-off's constraints as sign-off wrote them, and times every
port. The port budgets count from a register inside the block. At the top
they count from that register's latency, late for setup and early for hold,
as the views' own session timed it. That session's mean of the two agreed
with sign-off's to within 0.07 ps at both clocks and corners. The difference
is the slack at the top less sign-off's slack of the same port, positive
where the view is optimistic. An input port takes the worst of the
endpoints whose worst path starts at it, because sign-off lists one path
per endpoint. Every port that the view times was found there.

The table gives the worst difference of each arc kind, over all ports and
over all ports but the two resets.

.. table:: View against sign-off, functional mode

   ======  ==================  =====  ==========  ==============  ==============  =========
   Corner  Arc                 Ports  Worst (ps)  At              Without resets  Over 5 ps
                                                                  (ps)
   ======  ==================  =====  ==========  ==============  ==============  =========
   SS      input setup         412    +343.0      core_rst_n      -1.4            2
   SS      input hold          410    +1.5        hdr0_data[19]   +1.5            0
   SS      clock to output,    645    -1.0        res1_data[138]  -1.0            0
           late
   SS      clock to output,    645    -0.5        res0_data[23]   -0.5            0
           early
   FF      input setup         412    +196.9      core_rst_n      -1.6            2
   FF      input hold          410    +1.6        hdr0_data[19]   +1.6            0
   FF      clock to output,    645    -0.5        res1_data[102]  -0.5            0
           late
   FF      clock to output,    645    -0.3        res0_data[69]   -0.3            0
           early
   ======  ==================  =====  ==========  ==============  ==============  =========

The largest differences apart from the resets lie at ``hdr0_data[19]``.
At the top the port's driving cell sees the view's pin capacitance as one
lump, where sign-off sees the RC of the port's net.

4 Ports over 5 ps
=================

Only the two reset inputs differ by more than 5 ps, and the view is
optimistic at both. The table lists them.

.. table:: Ports over 5 ps

   ==========  ======  ===============  ===========  ==========
   Port        Corner  Sign-off (ps)    View (ps)    Difference
   ==========  ======  ===============  ===========  ==========
   core_rst_n  SS      835.4            1178.5       +343.0
   ring_rst_n  SS      846.4            950.5        +104.0
   core_rst_n  FF      872.5            1069.4       +196.9
   ring_rst_n  FF      877.9            937.4        +59.5
   ==========  ======  ===============  ===========  ==========

Both resets are bounded by a maximum delay of 909 ps that ignores the clock
latency. Sign-off applies it from the pin to the synchroniser's first stage.
The view can only state a setup check against the clock pin, which credits
the capture clock's latency inside the block (343 ps at SS for
``core_clk``). A top must therefore bound the reset pins by the
specification's figure itself and not take the view's setup arc for them.

5 Derates of the view
=====================

The first comparison held the view's arcs at a derate of 1.0 at the top, on
the assumption that the view holds the block's 5% derates. Every output then
read more slack than at sign-off, by 28.7 ps on average at SS and 15.8 ps
at FF. Timed flat without derates and without the driving cell,
``cpl_valid`` rises at 645.11 ps, and the view's late arc gives 645.09 ps
at the same 5 fF load. The view's checks
hold the derates, since the input ports agreed, but its delay arcs are
nominal. With the top's own derates applied to the view's delay arcs, as to
any cell, the outputs agree. A top must derate the block's instance by 5%,
early and late, on cell delays, and must not derate its checks.

.. table:: Clock to output, mean difference over 645 ports (ps)

   ======  ================  ==================  ===============
   Corner  Arc               Derate 1.0 at top   Top's derates
   ======  ================  ==================  ===============
   SS      late (setup)      +28.7               -0.5
   SS      early (hold)      +27.9               -0.2
   FF      late (setup)      +15.8               -0.3
   FF      early (hold)      +15.5               -0.1
   ======  ================  ==================  ===============

6 Not checked
=============

The sign-off run did not end cleanly. Its session for the shift mode at TT
was stopped by the kernel for lack of memory while other sign-off runs
shared the machine, so its slack check ended in ERROR. The functional
sessions at SS and FF, which the comparison reads, ran to the end and gave
+30.4 ps of setup at SS and +9.3 ps of hold at FF.

The timing views cover the functional mode only, and only they were
compared. The shift mode, the typical corner, the LEF and the GDS were not
checked against sign-off, nor were the constraints that ``make views``
writes. These name the reference register that the layout tool's timer
chooses, which is not always sign-off's. The table gives the latency of
both, as the views' session timed them.

.. table:: Reference registers of the functional mode

   ======  ========  ==============================================  ============
   Corner  Clock     Register                                        Latency (ps)
   ======  ========  ==============================================  ============
   SS      core_clk  views: g_pipe[1].u_pipe.g_entry[3].code[4]      361.96
   SS      core_clk  sign-off: g_pipe[0].u_pipe.g_entry[9].code[90]  362.02
   SS      ring_clk  views: u_ring.in_data[39]                       123.86
   SS      ring_clk  sign-off: u_ring.ring_out_data[22]              122.76
   FF      core_clk  views: g_pipe[0].u_pipe.stage3_word[56]         210.84
   FF      core_clk  sign-off: u_msg.g_lane[1].srqn10[7]             210.88
   FF      ring_clk  both: u_ring.ring_out_data[8]                   69.59
   ======  ========  ==============================================  ============

The budgets of the ring ports at SS therefore count from 1.1 ps later in
the written constraints than at sign-off. The SRAMs have a typical view
only, so every path through them is an estimate.

5 On the R20 layout
===================

``make signoff`` of R20 built the views of its own layout and compared
them with its whole sign-off run. The table gives the worst difference of
each kind, view less sign-off, in ps, over 412 inputs for setup, 410 for
hold and 645 outputs.

.. table:: Views of R20 against sign-off

   ======  =============  ==============  ============  ============  ============
   Corner  Input setup    Input setup,    Input hold    Output setup  Output hold
                          resets aside
   ======  =============  ==============  ============  ============  ============
   SS      +328.6         within 2.8      +2.8          -0.9          -0.6
   FF      +202.6         within 3.1      +3.1          -0.5          -0.3
   ======  =============  ==============  ============  ============  ============

Only ``core_rst_n`` and ``ring_rst_n`` differ by more than 5 ps, for the
cause in section 4: their bound ignores clock latency, which the view
cannot say. The integration notes give that bound.
