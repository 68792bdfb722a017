.. ----------------------------------------------------------------------------
.. specification.rst : block specification, pipeline and hazards
.. ----------------------------------------------------------------------------

==========================
Ljutomer-RXD Specification
==========================

1 Design
========

Ljutomer-RXD is the XRC receive dispatcher of an 800G RDMA NIC, and the NIC's
only dispatcher, serving both 400G ports. It is one flat ASAP7 block, ``rxd``,
on ``core_clk`` at 1,200 MHz (0.833 ns) at SS, 0.63 V and 100 C, with a register
ring on ``ring_clk`` at 125 MHz, asynchronous to ``core_clk``.
Releases 1.0 to 1.2 ran ``core_clk`` at 1.1 GHz (0.909 ns); release 1.3
is the 1,200 MHz grade, with every other figure of this specification
unchanged.

Two header lanes enter on the west edge, one header each per cycle with no
backpressure. Each header is steered by its target QP number to one of N
context pipes, where it is checked against its target context and its SRQ
context. The message unit then takes the final decision for both lanes,
allocates and frees message identifiers, and tracks the byte offset of each
open message. Every header leaves exactly 12 cycles after it entered, as a
dispatch result on the east edge or a defer on the west edge. A message that
finishes sends a completion through the completion router to the east edge.
Ports, word formats, registers and every outcome are defined in the
Ljutomer-RXD Interface, which this document does not repeat.

The pipe count N (parameter ``PIPES``) is the sizing parameter. It is
accepted from 2 to 6 and is set to the value whose synthesised block comes
nearest 80,000 cells. The first synthesis of the whole RTL gave the counts
below, so the delivered block has N = 3, with 34 macros.

=====  =======  =========  ======
N      Cells    Registers  Macros
=====  =======  =========  ======
2      73,388   19,897     28
3      83,719   22,546     34
4      89,129   24,712     36
5      101,301  27,583     44
6      106,079  29,770     46
=====  =======  =========  ======

With evenly spread QPNs and single-packet messages the only defers are lane
collisions, which take lane 1 with probability 1/N, so the block sustains
2 - 1/N headers per cycle: 1.67 at N = 3 and 1.5 at N = 2, against the 1.08
headers per cycle (1.19 G packets/s) of the two ports.

2 Units
=======

The RTL has one module per file. The units are listed below with their
instance names in ``rxd``.

==================  ====================  ===================================================
Module              Instance              Function
==================  ====================  ===================================================
``rxd_steer``       ``u_steer``           input registers, pipe select, lane collision,
                                          update slot, transport to the pipes
``rxd_pipe``        ``g_pipe[i].u_pipe``  target-context read-modify-write, SRQ lookup,
                                          SEC-DED, forwarding, checks, write buffer
``rxd_msg``         ``u_msg``             final decision, identifier allocator, credits,
                                          message-context read-modify-write, result words
``rxd_return``      ``u_return``          lane-indexed transport to the east and west edges
``rxd_cpl``         ``u_cpl``             completion queue and two-slot output beats
``rxd_upd``         ``u_upd``             update register and slot request
``rxd_ring``        ``u_ring``            ring node, registers, handshake to ``core_clk``
``rxd_init``        ``u_init``            reset synchronisation and initialisation sweep
``rxd_secded_*``    in the units          SEC-DED encoders and decoders
``rxd_sram_*``      in the units          SRAM macro wrappers
``rxd_clock_gate``  in the units          ICG wrapper, test enable on ``scan_en``
``rxd_sync``        in the units          two-stage synchroniser
==================  ====================  ===================================================

3 Pipeline
==========

3.1 Stages
----------

A header presented in cycle *t* is in stage *k* in cycle *t* + *k*, and its
result or defer is on the port in cycle *t* + 12. Stage 12 is the output
register. The stages are listed below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      West input registers. Pipe, local index, bank and row from the qpn.
2      Lane collision, update slot, transport of the header to its pipe.
3      Write-buffer reservation, compare against the buffer and stages 4 to 8,
       macro address, copy of a buffer hit.
4      Target-context and SRQ macro read, or the SRQ write of an SRQ update.
       Capture from stage 8.
5      Raw words registered beside the macros, syndromes. Capture from stage 8.
6      Correction, forwarding mux, checks (codes 5 to 8), new target context,
       message bank. Capture from stage 8.
7      Transport to the message unit, final decision of both lanes (codes 4
       and 9 to 12), identifier grant, credit, identifier free.
8      Decision back to the pipes, target-context write-back into the buffer.
       Message-context read for middle and last packets.
9      Message-context word registered, syndrome.
10     Correction, forwarding, offset and remaining length, result and
       completion words, message-context write-back into its buffer.
11     Transport to the east and west edges, completion into its queue.
12     Output registers.
=====  ======================================================================

3.2 Target-context forwarding
-----------------------------

A header takes the freshest context of its qpn from one of four places. The
rule keeps the context seen by every header equal to the one it would see if
the headers were processed one at a time, except where DEP applies.

- At stage 3 the header compares its qpn with the write buffer and with the
  live headers in stages 4 to 8 of its pipe. A buffer hit is copied into the
  header's own register in that cycle, so that a drain or a reuse of the
  entry afterwards cannot change it. Any hit means the bank is not read.
- At stages 3 to 6, whenever the header in stage 8 has the same qpn, its
  outgoing context is captured. That context is the new one if the stage 8
  header was accepted, and the context it started from if it was deferred.
- At stage 6, a live header of the same qpn in stage 7 (one cycle ahead) gives
  its new context directly. This is the only speculative source, because
  that header has not been decided yet. Its outcome is known at the next
  decision, where DEP defers the later header if the earlier one passed the
  pipe's checks and was deferred with a code above 8.
  When the stage-7 header's own context rests on the stage-8 header passing
  and the stage-8 header is not accepted, the stage-7 header is deferred
  DEP, and the stage-6 header takes the stage-8 header's outgoing context
  in its place. A DEP defer thus costs only the header right behind the
  deferred one.
- Otherwise the corrected macro word is used.

When two sources hold the qpn, the younger header wins: at stage 6 the
stage-7 bypass over the capture from stage 8, and at stage 3 the capture from
stage 8 over the buffer copy. A later capture replaces an earlier one. Only
live headers and updates are compared and forward (Interface, section 8.1),
and a header deferred at stage 6 hands on the context it started from. A
context handed on by forwarding keeps a flag for an uncorrectable error found
in the word it came from.

A header or update that took its context from the stage-7 bypass is corrected
one cycle later, when the header it took it from has been decided. On its way
into stage 8 it takes the context again from the stage-8 header: the new
context with the granted identifier if that header was accepted, else the
context that header started from. What it hands on from stage 8 is this
corrected context.

The message unit makes the same correction at stage 7 from its record of the
previous cycle's decisions: qpn, outcome, granted identifier, new open state
and identifier, and the corrected open state and identifier that each header
started from. A header or update at stage 7 whose qpn matches a live entry of
the record takes its starting open state and identifier from it. After an
accepted header this is the entry's new state, which hands the granted
identifier to a middle packet one cycle behind its first packet. After a
header deferred with codes 5 to 8, or with DEP, it is the entry's corrected
starting state. After a header deferred above code 8 after passing the pipe's
checks, a header is deferred DEP, and an update frees the identifier of the
entry's corrected starting state.

3.3 Message-context forwarding
------------------------------

The message unit forwards by identifier in the same way, four stages later:
a middle or last packet reads its bank at stage 8 and uses the word written
by the latest earlier packet of its message, from the buffer or from stages
10 and 11, in place of the macro word. Since every message-context packet
was accepted at stage 7, none of these sources is speculative.

3.4 Final decision
------------------

The decision of both lanes is taken in one place, at stage 7, before any
target-context write-back, message-context write-back, identifier grant or
credit takes effect. Nothing after stage 7 defers a header. A message-context
read that finds an uncorrectable error at stage 9 is not a defer: it marks
the message failed (Interface, section 5.1).

4 Memories
==========

4.1 Macros
----------

All macros are kit SRAMs behind the wrappers ``rxd_sram_256x128`` and
``rxd_sram_256x64``. The count for N pipes is N x ceil(16/N) + 4N + 4, which
is 28 at N = 2, 36 at N = 4 and 46 at N = 6.

==================  ================  =====================  ==========  ======================
Store               Macro             Count                  Word        Index
==================  ================  =====================  ==========  ======================
Target contexts     fakeram_256x128   ceil(4096/N/256) each  120 + 8     local index of the qpn
SRQ copies          fakeram_256x64    4 each                 56 + 8      srqn
Message contexts    fakeram_256x128   4 shared               120 + 8     message identifier
==================  ================  =====================  ==========  ======================

In a pipe, a target context's bank is its local index modulo the bank count,
and its row is the local index divided by the bank count. An SRQ context's
bank is srqn bits 1:0 and its row srqn bits 9:2. A message context's bank is
the identifier's bits 1:0 and its row bits 9:2.

The kit's SRAM Liberty is typical only, so every timing and power figure that
rests on it is an estimate. The kit's behavioural model ORs each write into
the old word, so the project's own model of each macro, with the LEF's pins
and a plain overwrite, is used in every simulation and named as the macro's
model in sign-off.

4.2 SEC-DED
-----------

Each word is stored as a code word of data bits and 8 check bits, with the
data in the low bits. The code is a Hsiao code: every check-bit column has
odd weight, so the all-zero word is a valid code word, single errors are
corrected and double errors are detected. The syndrome is computed one stage
after the read and the correction one stage later, because syndrome,
correction and the forwarding mux of a 128-bit word do not fit one cycle.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The table below lists the clocks of each mode.

=========  ==========  ========  ==============================================
Clock      Mode        Period    Use
=========  ==========  ========  ==============================================
core_clk   func        0.833 ns  every unit but the ring node
ring_clk   func        8.0 ns    ring node and ring registers
core_clk   shift       10 ns     scan shift of the core chains
ring_clk   shift       10 ns     scan shift of the ring chains
=========  ==========  ========  ==============================================

Uncertainty is 27 ps for setup and 8 ps for hold. Clock gates are ICG cells
behind ``rxd_clock_gate``, with the test enable tied to ``scan_en``.

5.2 Clock structure
-------------------

The ``core_clk`` pin stands at the mouth of the channel between the south
band's message-context macros, below the middle of the spine. A BUFx12 at
the pin drives the clock 118 um up that channel to a second BUFx12 in the
middle of the spine, which is the root of the tree. From there the tree
builder fills the spine and the channels of both bands, with BUFx4 to BUFx12
cells in LVT and a skew goal of 30 ps. Both trunk buffers are placed by
the clock script, which finds the pin and the message-context macros by
query.

Every SRAM clock pin is built 40 ps ahead of the registers at SS. Paths out
of the SRAMs are the block's tightest, while they have hold to spare, and
paths into the SRAMs have setup to spare but need about 50 ps of hold. The
lead moves slack from the second kind to the first and saves most of the
hold cells that the SRAM data inputs took. Clock gates sit above their
registers in the tree, so they arrive earlier by design.

``ring_clk`` enters in the same pin window and gets its own small tree at
the ring node, in the same channel.

The table gives the arrival of each clock at its sinks on the routed layout
of run R54 (release 1.4), timed one corner at a time on the extraction that
sign-off makes (``make clock-figures``). Skew is the spread from the
earliest to the latest sink of a class. The port-register offset is the
largest distance of a register on a port path from the mean arrival of all
registers of that clock, which sign-off holds within 5% of the period or
30 ps.

=========  ======  ===============  =====  ============  =========  =========
Clock      Corner  Sinks            Count  Range (ps)    Mean (ps)  Skew (ps)
=========  ======  ===============  =====  ============  =========  =========
core_clk   SS      registers        23851  447.0-476.3   463.9      29.2
core_clk   SS      SRAM clock pins  34     418.6-445.4   429.7      26.7
core_clk   SS      clock gates      145    237.4-398.0   334.9      160.6
core_clk   SS      port registers   960    447.0-472.0   460.5      25.0
core_clk   FF      registers        23851  267.1-295.6   280.4      28.5
core_clk   FF      SRAM clock pins  34     250.8-275.3   260.6      24.5
core_clk   FF      port registers   960    268.4-285.9   278.6      17.5
ring_clk   SS      registers        156    161.8-166.9   163.6      5.0
ring_clk   SS      port registers   102    162.9-166.1   164.0      3.2
ring_clk   FF      registers        156    90.1-93.4     92.0       3.3
ring_clk   FF      port registers   102    90.1-93.4     91.9       3.3
=========  ======  ===============  =====  ============  =========  =========

The largest port-register offset is 16.8 ps at SS and 12.0 ps at FF for
``core_clk``, and 2.5 ps and 1.9 ps for ``ring_clk``. The SRAM clock pins
arrive 34.2 ps before the register mean at SS and 19.8 ps before it at FF,
where R33 had them 35.3 ps and 19.3 ps ahead.

5.3 Crossings
-------------

The only crossings are the ring handshake, the core's reset and sweep state
into the ring domain, and the two resets. Data crosses held stable under a
request and acknowledge pair of two-stage synchronisers. Each crossing path
is bounded by a maximum delay of one ``core_clk`` period.

5.4 Resets
----------

Each reset is asynchronous at its pin, synchronised in its own domain and
applied synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. The behaviour of each reset alone is given in the Interface, section 9.

5.5 Modes
---------

In ``func`` mode ``scan_en`` is low. In ``shift`` mode ``scan_en`` is high,
both clocks run at 10 ns, and the 16 scan chains shift. Chains never mix
clocks, so no lockup latch is needed.

6 Floorplan
===========

6.1 Outline
-----------

The core is a rectangle of 1.6:1 with the west and east edges short, sized
for 63% utilisation by cells, taps and macros. The floorplan script derives it
from N and from the cell area of the synthesised netlist, grown by the 10.4%
that the clock tree, scan and repair added between synthesis and routing in
the first layout. The table gives the outline for each N that was tried
(runs R04 and R08).

=====  ======  ================  ==========  ============
N      Macros  Core (um)         Pairs each  Spine row
                                 band        macros
=====  ======  ================  ==========  ============
2      28      350.8 x 219.2     6           0
3      34      381.9 x 238.7     7           0
4      36      381.9 x 238.7     7           0
6      46      419.9 x 262.4     8           4
=====  ======  ================  ==========  ============

6.2 Macro bands
---------------

The macros fill a north band and a south band, each 84 um tall and flush with
the core edge. A slot is one 256x128 macro or two stacked 256x64 macros with
0.96 um between them. The slots form facing pairs: the west macro of a pair is
mirrored so that both pin edges face a shared channel of 14.96 um, which
holds the macros' port registers and hold buffers. Neighbouring pairs stand
back to back 1 um apart, and both bands stop short of the west and east edges
by the same strip. Read data pins take the lower 37 um of an upright macro's
pin edge, and address and control pins its top. The north band stands
upright and the south band is flipped, so that both turn their read data to
the spine, where each pipe's read multiplexer sits. Each band moves away
from its core edge by the least amount, under one M4 pitch, that puts its
pins on M4 tracks. The table lists the bands at N = 3.

============  ============================================================
Region        Contents
============  ============================================================
North band    pipe 0, two message-context macros, the first half of pipe 1
South band    the second half of pipe 1, two message-context macros, pipe 2
Centre spine  header bus, pipe logic, message unit, completion queue
West strip    header input registers, defer output registers
East strip    result and completion output registers
============  ============================================================

Pipe 1 straddles the bands at N = 3, so the south band runs from east to west
and both halves of pipe 1 face each other at the east end of the spine. At N
= 5 and 6 the bands cannot hold every slot, and the SRQ macros that are left
form facing pairs, 42 um tall, in the middle of the spine. A row of all of
them would need 592 um at N = 6, against a core of 420 um.

6.3 Pins
--------

Every port sits on the edge of its interface, lane 0 before lane 1 and bits
in order: headers and defers west, results and completions east, updates
north, the ring, clocks, resets and scan south. Pins stand 2.16 um inside the
die edge, on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges. Signals route on M1 to M7. M5 to M7 pass over the
macros, which block M1 to M4.

The west, east and north pins are spread evenly along their edges. On the
south edge the ring, clock, reset and enable pins, with the ring chain's
scan pins, stand in one window 0.432 um apart, centred on the channel
between the south band's message-context macros, where the ring node is
placed. Each core scan chain is stitched up the west half of its slice of
the core and down the east half, so its scan input and output stand under
those halves. Spread along the whole edge, the ring pins had overflowed the
routing tracks under the south band.

After the clock tree the chains are stitched again, a leaf at a time. The
leaves of each clock are cut into slices by x and walked in the same way,
and the flops of a leaf follow one another, nearest first. A shift path
then joins two flops of one leaf wherever it can, so that it pays no
derate on a clock path that the two do not share.

7 Power grid
============

The standard-cell rails run on M1 and M2, with straps on M5 to M9. The core's
M5 straps have a 5.4 um pitch, with the VDD and VSS straps alternating 2.7 um
apart, so that the via stacks down to the rails never cut the M4 tracks of
one column at every row. Over the macros, M5 straps at a 2.16 um pitch pick
up their M4 supply rails. M6 and M7 straps join M5 to the upper grid, both at
a 5.4 um pitch for each rail.

M8 and M9 carry no signal. Each rail has bumps at most 50 um apart, one at
each crossing of its own M9 strap and M8 strap on a bump row, VSS midway
between VDD, and sign-off feeds each bump as points along the M9 strap under
its 16 um pad. Each rail has three M8 and three M9 straps in every 50 um,
2 um wide, the kit's widest on these layers: the one under its bumps and one
15.5 um either side of it, which keeps them half a micron clear of the other
rail's pads; the two outer ones carry no bump. The static drop limit is 2%
per rail with every 256x128 macro at 3 mW and every 256x64 macro at 2 mW.

8 Budgets and margins
=====================

The slow-corner cycle is 833 ps less 27 ps of setup uncertainty, with 5%
on-chip variation on cells and nets and 10% on the typical-only SRAM views.
The table gives the port budgets that follow.

=================================  ===========================
Path                               Budget
=================================  ===========================
West input to first register       833 - 360 - 27 = 446 ps
Last register to west or east pin  833 - 410 - 27 = 396 ps
Completion and update ports        833 - 450 - 27 = 356 ps
Ring ports                         8.0 - 3.2 - 0.027 = 4.77 ns
=================================  ===========================

Every port has a register next to its pin, except ``cpl_ready``, which selects
the completion beat registers' next value and pops the queue within its
356 ps. The stage plan of section 3 keeps each stage to about 15 to 20 gate
levels, with the transports across the core (stages 2, 7 and 11) registered
at both ends. The margins of each flow stage, with the figure behind each,
stand in the flow's setup file.

9 Design decisions
==================

The protocol and the pipeline were model-checked in Murphi before the context
RTL was written (``make model``). The decisions that this took are listed
below.

==================================================  ==============================================
Question                                            Decision
==================================================  ==============================================
Later header or update forwarded from a header      DEP defer of a header, from the previous
that is then deferred at stage 7                    cycle's record. Its context is taken again
                                                    from stage 8 on the way into stage 8. The
                                                    header behind a DEP header takes the
                                                    stage-8 context at stage 6, so no DEP
                                                    defer passes on to it
Header or update one cycle behind a first packet    Takes the granted identifier from the record
Forwarding sources that hold the same qpn           The younger header wins
Packet kind against the open state                  STATE defer for a mismatch, so a stream can
                                                    never reach another stream's message
Freed identifier when its bank queue is full        Marked free in the map for the search
Uncorrectable message-context word                  Message marked failed, identifier kept until
                                                    the last packet, which holds a credit
Update over a context with an open message          The identifier is freed at stage 7
Uncorrectable target context with an open           Identifier out of service until core reset
message, replaced by an update
SRQ update racing headers                           Written at its own stage 4, not forwarded
Update waiting behind headers to one pipe           At most 8 cycles, then the header is deferred
==================================================  ==============================================

The message model has 2 QPs, 2 banks of 2 identifiers, queues of depth 1 and
2 credits. It takes the target context as if headers were processed one at a
time, and leaves out PSNs, message-context forwarding, MCWBUF, SRQ updates and
resets. The pipe model has one pipe with 2 banks and 3 qpns, a write buffer of
3 entries, one identifier value and an update wait of 1 cycle, and takes codes
9 to 12 as free choices. It leaves out the other lane and pipes, chains of
more than two live headers, a full write buffer, which a buffer of 3 entries
cannot reach, and everything after stage 8. Each model runs in under five
minutes. Every counterexample that the models found is replayed as a
testbench case.

10 Error alarms
===============

The register map stands in the Interface, section 10. ``ECC_ALARM`` (0x21)
holds two alarm bits in ``rxd_regs``, each a register on ``core_clk`` with a
synchronous reset. Bit 0 is the correctable-error alarm against
``ECC_THRESHOLD``. Bit 1, the uncorrectable-error alarm, exists from release
1.2 on. It is added to the 1.1 layout in metal alone, from spare cells, so
its logic is kept to one register and a few gates. In release 1.1 the bit
reads 0 and a write to it has no effect.

Bit 1 takes the event and load terms of the ``ECC_UNCORRECTED`` counter. The
event term is the number of uncorrectable errors of the cycle from all
stores, as registered at the counter's input. The load term is a write of
``ECC_UNCORRECTED``, and the counter takes no event in a cycle in which it
loads. The table gives the next value of the bit. The first row that applies
is taken.

====  =====================================================  ==========
Row   Condition in the cycle                                 Next value
====  =====================================================  ==========
1     core reset                                             0
2     one or more uncorrectable errors, with no load of      1
      ``ECC_UNCORRECTED``
3     a write of ``ECC_ALARM`` with data bit 1 set           0
4     any other                                              unchanged
====  =====================================================  ==========

The bit is therefore set in every cycle in which ``ECC_UNCORRECTED`` counts
an error, and in no other. A set wins over a clear in the same cycle, and a
write of ``ECC_UNCORRECTED`` drops the errors of its cycle and does not set
the bit. A write of ``ECC_ALARM`` clears bit 1 only when its data bit 1 is
set, and bit 0 only when its data bit 0 is set.
