.. ----------------------------------------------------------------------------
.. R11_clock_trunk_and_pins.rst : clock trunk, SRAM lead, south pins
.. ----------------------------------------------------------------------------

===================================================
R11 Clock trunk, SRAM clock lead and the south pins
===================================================

1 Cause
=======

Four findings on R10 were taken on in one run, each at its cause.

- The ring pins were spread along the whole south edge, while the ring node
  sits in the channel between the south band's message-context macros. The
  global route overflowed the edge strip under the macros (x 100 to 160 um)
  with nets running to that channel, and the scan pins ran the length of
  the edge to chains stitched by slices of the core.
- The SRAM clock pins were cut off before the tree and hung on the nearest
  leaf after it. On R10 that left them between 207 and 397 ps at SS against
  a register mean of 357.5 ps (``make clock-figures``), and hold into the
  SRAM data pins took the ECO's 3,151 cells.
- The scan enable was repaired at placement only, and sign-off read 0.467
  ns of slew at 45 SE pins (R09).
- Hold was repaired to 6 ps at global route, the detailed route lost up to
  8.1 ps of it at the SRAM write-data pins, and the ECO mended it.

2 Changes
=========

The ring, clock, reset and enable pins stand in one window centred on the
message-context channel, 0.432 um apart. Each core chain's scan input and
output stand under the west and east halves of its slice. The second
global placement is routability-driven as well.

A BUFx12 trunk takes core_clk from its pin up that channel to the middle of
the spine, and the tree builder roots its tree there. The SRAM clock pins
stay on the tree and are built 40 ps ahead of the registers: paths out of
the SRAMs were the tightest (+21.8 ps setup at SS on R10) and had 104 ps of
hold to spare, while paths into them had 230 ps of setup to spare and need
about 50 ps of hold. A trial on the same placement gave the tree builder's
own balance with the SRAMs kept on, the lead alone, and the lead with the
trunk.

.. table:: Tree trials on the R11 placement, estimated at placement

   ===============  ===============  ===============  =============
   Trial            Registers (ps)   SRAMs (ps)       Hold TNS (ps)
   ===============  ===============  ===============  =============
   SRAMs on tree    384 to 408       396 to 407       -22,084
   40 ps lead       406 to 423       364 to 381       -9,365
   Lead and trunk   410 to 431       374 to 388       -9,779
   ===============  ===============  ===============  =============

The scan enable is repaired with its case analysis lifted after the tree
and after global route, with 20% of the slew and load limits in hand. The
global-route hold margin went to 14 ps.

3 Result
========

The tree step added 28 hold cells where R10's added hundreds. Global route
then added 7,147 hold cells to reach its 14 ps. The ECO, still at 5 ps of
hold margin, padded 1,231 ends that already met it and added 980 cells, so
its margin was set just under zero (R11b). The detailed route read -1.8 ps
of setup on an SRAM read-data path that global route had at +32.4 ps, so
the ECO now also mends setup; in R11b it added 472 cells and read +31.1 ps.

.. table:: Stages of R11, flow timing

   ==================  =========  ==============  ==============  =========
   Figure              Tree       Global route    Detailed route  ECO (R11b)
   ==================  =========  ==============  ==============  =========
   WNS (ps)            +35.3      +32.4           -1.8            +31.1
   Hold WNS (ps)       +8.0       +14.0           +9.8            +9.8
   Cells               109,081    116,422         116,422         116,894
   Overflow (tracks)              354
   Router markers                                 0
   ==================  =========  ==============  ==============  =========

Overflow is after the global-route stage's repair, 541 tracks before it. The south edge overflow fell from 190 tracks to 56. The rest moved to the
middle of the spine (x 196 to 218 um, 188 tracks), on M4 (270) and M6
(126), which R12 takes on.
