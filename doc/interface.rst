.. ----------------------------------------------------------------------------
.. interface.rst : ports, word formats, registers and outcomes
.. ----------------------------------------------------------------------------

======================
Ljutomer-RXD Interface
======================

1 Overview
==========

The block takes two lanes of packet headers from the receive transport, one
header per lane per cycle with no backpressure, and answers each header
exactly 12 ``core_clk`` cycles later on the same lane. The answer is a
dispatch result on the east edge or a defer on the west edge, never both. A
header presented in cycle *t* is answered in cycle *t* + 12. Finished
messages leave as completion slots on the east edge. Context updates enter on
the north edge, and the register ring passes the south edge on ``ring_clk``.

Every value in this document is given for the sizing parameter ``PIPES``
(N), which is 3 in the delivered block. Bit fields are given as ``[msb:lsb]``.
A field marked reserved is driven as zero on an output and ignored on an
input.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by edge. Every output is driven by a register,
and every input except ``cpl_ready`` is captured by a register next to its
pin.

======================  =====  =====  ==========  ======================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ======================================
``hdr0_valid``          in     1      core_clk    header on lane 0
``hdr0_data``           in     128    core_clk    header word, lane 0
``hdr1_valid``          in     1      core_clk    header on lane 1
``hdr1_data``           in     128    core_clk    header word, lane 1
``dfr0_valid``          out    1      core_clk    defer on lane 0
``dfr0_data``           out    24     core_clk    defer word, lane 0
``dfr1_valid``          out    1      core_clk    defer on lane 1
``dfr1_data``           out    24     core_clk    defer word, lane 1
``res0_valid``          out    1      core_clk    dispatch result on lane 0
``res0_data``           out    160    core_clk    result word, lane 0
``res1_valid``          out    1      core_clk    dispatch result on lane 1
``res1_data``           out    160    core_clk    result word, lane 1
``cpl_valid``           out    1      core_clk    completion beat valid
``cpl_data``            out    256    core_clk    two completion slots
``cpl_ready``           in     1      core_clk    completion beat accepted
``upd_valid``           in     1      core_clk    context update valid
``upd_data``            in     192    core_clk    update word
``upd_ready``           out    1      core_clk    update accepted
``ring_in_valid``       in     1      ring_clk    ring flit valid
``ring_in_data``        in     50     ring_clk    ring flit
``ring_out_valid``      out    1      ring_clk    ring flit valid
``ring_out_data``       out    50     ring_clk    ring flit
``core_clk``            in     1                  core clock, 1,200 MHz
``ring_clk``            in     1                  ring clock, 125 MHz
``core_rst_n``          in     1      async       core reset, active low
``ring_rst_n``          in     1      async       ring reset, active low
``scan_en``             in     1      async       scan shift enable
``scan_in``             in     16                 scan chain inputs
``scan_out``            out    16                 scan chain outputs
======================  =====  =====  ==========  ======================================

2.2 Handshakes
--------------

Headers, results and defers are valid-only streams. The completion and update
ports are valid/ready: a beat or an update is transferred in a cycle in which
both valid and ready are high. ``cpl_valid`` and ``cpl_data`` hold their value
until the beat is taken. ``upd_ready`` is high for one cycle at a time, at
most every second cycle, so that the transfer is seen through the pin
register before ready can rise again. An update offered while ``upd_ready``
is low waits. Ring flits are valid-only.

3 Word formats
==============

3.1 Header
----------

The header word carries the fields that the block needs from the transport
headers. The message kind follows the RDMA opcode: an only packet is both the
first and the last packet of its message.

============  =======  ==============================================
Field         Bits     Meaning
============  =======  ==============================================
qpn           11:0     XRC target QP number, 0 to 4,095
srqn          21:12    XRC SRQ number, 0 to 1,023
psn           45:22    packet sequence number
kind          47:46    0 only, 1 first, 2 middle, 3 last
paylen        61:48    payload length in bytes
msglen        93:62    message length in bytes, read on only and first
imm           125:94   immediate data, read on only and last
reserved      127:126
============  =======  ==============================================

3.2 Dispatch result
-------------------

A result tells the DMA write engine where the payload goes. The payload delay
line outside the block pairs it with the payload by lane and cycle.

============  =======  ==============================================
Field         Bits     Meaning
============  =======  ==============================================
error         0        the message has failed, drop the payload
kind          2:1      the header's kind
qpn           14:3     the header's qpn
srqn          24:15    SRQ of the message
msg           34:25    message identifier, 0 for an only packet
paylen        48:35    the header's paylen
offset        80:49    byte offset of the payload in the message
cq            92:81    completion queue, from the SRQ context
pool          113:93   receive buffer pool, from the SRQ context
key           145:114  key, from the target context
reserved      159:146
============  =======  ==============================================

3.3 Defer
---------

A defer returns the header to the transport, which retries or drops it. The
reason codes are listed in section 5.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
reason        3:0     reason code
qpn           15:4    the header's qpn
reserved      23:16
============  ======  ==============================================

3.4 Completion slot
-------------------

``cpl_data`` carries two slots, slot 0 in bits 127:0 and slot 1 in bits
255:128. Each slot has its own valid bit in its bit 0. Slot 0 is the older
one. A beat with ``cpl_valid`` high always has slot 0 valid. Slot 1 is valid
only when a second completion was waiting when the beat was loaded.

============  =======  ==============================================
Field         Bits     Meaning
============  =======  ==============================================
valid         0        the slot holds a completion
error         1        the message failed
cq            13:2     completion queue
qpn           25:14    target QP of the message
srqn          35:26    SRQ of the message
bytes         67:36    message length received, in bytes
imm           99:68    immediate data of the finishing header
psn           123:100  PSN of the finishing header
reserved      127:124
============  =======  ==============================================

3.5 Update
----------

An update writes one target context or one SRQ context. An SRQ update writes
the copy in every pipe.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
op            1:0     0 target context, 1 SRQ context, 2 and 3 no effect
index         13:2    qpn for op 0, srqn in word bits 11:2 for op 1
valid         14      the context is in use
domain        30:15   XRC domain
epsn          54:31   expected PSN (op 0)
key           86:55   key (op 0)
cq            42:31   completion queue (op 1)
pool          63:43   receive buffer pool (op 1)
reserved      191:87
============  ======  ==============================================

An update of op 2 or 3 is accepted and has no effect.

3.6 Ring flit
-------------

Register accesses travel on a ring of nodes on ``ring_clk``. A flit is a
request or a response.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
data          31:0    write data in a request, read data in a response
address       39:32   register address
node          45:40   node number
write         46      1 write, 0 read
response      47      1 response, 0 request
status        49:48   response status: 0 done, 1 error, 2 busy
============  ======  ==============================================

4 Stored contexts
=================

The stored words are internal, but their fields define the outcome of every
header. Each word is protected by SEC-DED (section 6 of the specification).

4.1 Target context
------------------

There are 4,096 target contexts, one for each qpn, held by pipe
``qpn mod N`` at local index ``qpn div N``.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
valid         0       the context is in use
domain        16:1    XRC domain
epsn          40:17   expected PSN
open          41      a message is open
msg           51:42   identifier of the open message
key           83:52   key returned in results
reserved      119:84
============  ======  ==============================================

4.2 SRQ context
---------------

Each pipe holds a copy of all 1,024 SRQ contexts, indexed by srqn.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
valid         0       the SRQ is in use
domain        16:1    XRC domain
cq            28:17   completion queue
pool          49:29   receive buffer pool
reserved      55:50
============  ======  ==============================================

4.3 Message context
-------------------

There are 1,024 message contexts, indexed by the message identifier.

============  ======  ==============================================
Field         Bits    Meaning
============  ======  ==============================================
offset        31:0    bytes received so far
remaining     63:32   bytes still expected
srqn          73:64   SRQ of the message
cq            85:74   completion queue
qpn           97:86   target QP that owns the message
failed        98      an uncorrectable error hit the message
pool          119:99  receive buffer pool
============  ======  ==============================================

5 Header outcome
================

5.1 Accepted headers
--------------------

A header is accepted when none of the defer rules of section 5.2 applies. An
accepted header produces a result on its lane in cycle *t* + 12, and changes
the stored state as below. Sums wrap at the field's width.

=======  ==========================================================================
Kind     Effect of an accepted header
=======  ==========================================================================
only     epsn + 1. Result offset 0, msg 0. Completion: bytes = paylen, imm, psn.
first    epsn + 1, open = 1, msg = a newly granted identifier. The message context
         is written with offset = paylen, remaining = msglen - paylen, srqn, cq,
         qpn, pool, failed = 0. Result offset 0.
middle   epsn + 1. The message context is read, the result takes its offset, and
         it is written back with offset + paylen and remaining - paylen.
last     epsn + 1, open = 0. The message context is read, the result takes its
         offset, and the completion gives bytes = offset + paylen, imm, psn. The
         identifier is freed.
=======  ==========================================================================

A result's cq and pool come from the SRQ context, and its srqn from the
header, for only and first packets. For middle and last packets all three
come from the message context. The key comes from the target context. A
completion takes cq, qpn and srqn from the message context for a last
packet, and from the header and its SRQ context for an only packet or a
failed message. After an uncorrectable message-context read, the result's
offset, srqn, cq and pool are not specified.

A message context that reads back with an uncorrectable error, or with failed
set, makes the result's error bit 1. A middle packet then writes the context
back with failed = 1, its srqn from the header and its cq and pool from the
header's SRQ context, and offset and remaining of 0. A last packet sends a
completion with error = 1, bytes = 0 and the header's srqn, cq from the
header's SRQ context, and frees the identifier. The remaining length is not
checked against paylen.

5.2 Defer rules
---------------

The rules are taken in the order below, and the first that applies gives the
reason. A deferred header changes no stored state, takes no identifier and
no completion credit, and produces a defer on its lane in cycle *t* + 12.

====  ========  =======================================================================
Code  Name      Rule
====  ========  =======================================================================
1     INIT      The initialisation sweep was running (section 9).
2     COLLIDE   Lane 1, when lane 0 carries a header to the same pipe in the same
                cycle. Either lane, when a context update takes its slot (section 7).
3     WBUF      The pipe's target-context write buffer has no free entry (section 8.1).
4     DEP       The header of the same qpn presented one cycle earlier passed the
                checks of codes 5 to 8 and was then deferred with a code above 8.
5     ECC       The target or SRQ context read back with an uncorrectable error.
6     DOMAIN    Target context or SRQ context not valid, or their domains differ.
7     PSN       psn is not the target context's epsn.
8     STATE     An only or first packet with open = 1, or a middle or last packet
                with open = 0.
9     MCBANK    Lane 1, when lane 0 is accepted in the same cycle and both are middle
                or last packets whose messages lie in one message-context bank
                (msg mod 4).
10    NOMSG     A first packet for which no identifier is free (section 8.3).
11    CREDIT    An only or last packet when no completion credit is left (section 8.4).
12    MCWBUF    A first or middle packet when the message-context write buffer has no
                free entry (section 8.2).
====  ========  =======================================================================

Codes 0 and 13 to 15 are not used.

Codes 1 to 8 are decided in the pipe and codes 4 and 9 to 12 at the single
decision point of stage 7, where lane 0 is decided before lane 1. Codes 9 to
12 are evaluated only for a header that no earlier code deferred.

5.3 Cases that meet on one resource
-----------------------------------

The outcomes below follow from the rules above and are listed because they are
the cases most often asked about.

=====================================================  =============================================
Case                                                   Outcome
=====================================================  =============================================
Both lanes, one qpn, one cycle                         Lane 0 as usual, lane 1 COLLIDE.
Both lanes, different qpns of one pipe, one cycle      Lane 0 as usual, lane 1 COLLIDE.
Back-to-back headers of one qpn                        The later one sees the earlier one's effect,
                                                       as if they had been processed one at a time.
Later header when the earlier one was deferred at      DEP, when the earlier one passed the pipe's
stage 7 with a code above 8, one cycle ahead           checks. The transport resends both in order.
Header one cycle behind a DEP header                   Decided by the other rules, on the context it
                                                       would see if neither header ahead of it had
                                                       been presented.
Both lanes middle or last, one message bank            Lane 1 MCBANK.
Both lanes first packets                               Both are granted, from different banks.
Update racing a header on the same qpn                 The update takes effect between two headers:
                                                       headers entering before its slot see the old
                                                       context, those after see the new one.
SRQ update racing headers                              As above, in every pipe in the same cycle.
Update replacing a context with an open message        The open message's identifier is freed.
Updates back to back                                   One at a time: upd_ready is low until the
                                                       update has passed the pipes.
Uncorrectable error in a target or SRQ context         ECC defer, counted, word unchanged.
Correctable error                                      Corrected in use, counted, and the corrected
                                                       word is written back by the next write.
Identifiers exhausted                                  First packets NOMSG until one is freed.
Completion backpressure                                Only and last packets CREDIT once the credits
                                                       are taken, other kinds unaffected.
Headers during reset and the sweep                     INIT; no result, defer or completion is valid
                                                       while the core is in reset (section 9).
=====================================================  =============================================

6 Completions
=============

Completions leave in the order in which their headers were accepted, lane 0
before lane 1 within a cycle. The completion of a header presented in cycle
*t* can be on the port from cycle *t* + 13. The output beat register loads at
the end of every cycle in which it is empty or ``cpl_ready`` is high, and
takes the two oldest waiting completions, or one, or none. A completion of
cycle *t* is waiting from cycle *t* + 12 on. While ``cpl_valid`` is low, both
slot valid bits are 0 and the other bits of ``cpl_data`` are not specified.

7 Context updates
=================

An update is taken into the update register in a cycle *a* in which
``upd_valid`` and ``upd_ready`` are high. ``upd_ready`` then stays low until
9 cycles after its slot cycle at the earliest, and rises 16 cycles after it
at the latest. Updates of op 2 and 3 are taken and dropped, and are not
counted.

The update is placed between two header cycles. It is first considered
against the headers presented in cycle *a* + 2, and takes the slot of the
first header cycle *t* >= *a* + 2 that is free for it:

- a target-context update needs the lane 1 slot of its pipe: cycle *t* is
  free when lane 1 carries no header and lane 0 carries none to that pipe;
- an SRQ update needs every pipe: cycle *t* is free when neither lane carries
  a header.

If no cycle up to *a* + 9 is free, the update takes the slot of cycle *a* + 9,
and the headers that it displaces are deferred COLLIDE: lane 1 for a
target-context update, and lane 0 too when it goes to the same pipe; both
lanes for an SRQ update. Headers presented before *t* see the old context and
headers presented in *t* or later (and not displaced) see the new one.

A target-context update writes valid, domain, epsn and key, and sets open and
msg to 0. If the context that it replaces had an open message, that
message's identifier is freed. If the replaced word reads back with an
uncorrectable error, no identifier is freed and the error is counted. An
identifier held by that word stays in use until the next core reset, so each
such update can take one identifier out of service. An SRQ update writes the
SRQ context in every pipe, in its own stage 4 in place of the read that a
header in its slot would make, so headers behind it read the new word.

8 Resources
===========

8.1 Target-context write buffer
-------------------------------

Each pipe has a write buffer of 12 entries for target-context write-backs.
The rules below are exact, because they decide WBUF.

- Live header: a header in the pipe that no code from 1 to 3 deferred. A
  target-context update in the pipe is live too, for the compares and the
  reads below.
- Reservation: a live header holds one reservation from stage 3 until it
  leaves stage 8, and an update holds none. A header at stage 3 in cycle *c*
  is deferred WBUF when the entries in use at the start of *c* plus the
  reservations of the live headers in stages 4 to 8 in cycle *c* come to 11
  or more. A target-context
  update is never deferred, and only one is in a pipe at a time, so it always
  finds the twelfth entry.
- Read: a live header at stage 3 in cycle *c* that matches, by qpn, an entry
  in use at the start of *c* or a live header in stages 4 to 8 takes its
  context from there and does not read its bank. Any other live header reads
  its bank at stage 4 in cycle *c* + 1. Only live headers read the SRQ
  context, at stage 4.
- Write: at the end of stage 8, an accepted header or an update writes its
  new context into the buffer. Entries drained in that cycle are removed
  first. If an entry of the same qpn remains, its data is replaced, else a new
  entry is used.
- Drain: in each cycle, each bank that is not read at stage 4 writes its
  oldest entry into the macro, and that entry is free from the next cycle.

8.2 Message-context write buffer
--------------------------------

The message unit has a write buffer of 8 entries. The rules below are exact,
because they decide MCWBUF.

- Reservation: an accepted first or middle packet reserves an entry at stage
  7, and holds it until its write drains. A first or middle packet at stage
  7 is deferred MCWBUF when the entries in use or reserved at the start of
  the cycle, plus one for a first or middle packet accepted on lane 0 in the
  same cycle, come to 8. An entry that drains in that cycle still counts.
- Read: a middle or last packet accepted at stage 7 in cycle *c* does not
  read its bank when its identifier matches an entry in use at the start of
  *c*, or an accepted first or middle packet in stage 8 or 9 in cycle *c*.
  It then takes the word from there. Any other accepted middle or last
  packet reads its bank at stage 8.
- Write: the write of a first or middle packet enters the buffer at the end
  of stage 10. Entries drained in that cycle are removed first. If an entry
  of the same identifier remains, its data is replaced and the new
  reservation is released.
- Drain: in each cycle, each bank that is not read writes its oldest entry
  into the macro, and that entry is free from the next cycle.

So the packets of one message that follow each other in consecutive cycles
read the bank once, and the buffer drains behind them.

8.3 Message identifiers
-----------------------

The 1,024 identifiers are spread over the four message-context banks by their
two low bits. A first packet on lane 0 and one on lane 1 in the same cycle are
granted identifiers of different banks. Which free identifier is granted is
not specified. A first packet is never deferred NOMSG while each bank has 16
or more free identifiers, and always when no identifier is free. In between,
NOMSG depends on the identifier queues and is not specified. An identifier
freed in cycle *c* is free, and can be granted, from cycle *c* + 2.

8.4 Completion credits
----------------------

The message unit holds 32 completion credits, one for each slot of the
completion queue. An accepted only or last packet takes one at stage 7, lane 0
before lane 1. A slot that leaves on the port in cycle *p* returns its credit
for decisions in cycle *p* + 3 and later.

8.5 Error counting
------------------

``ECC_CORRECTED`` counts each macro read by a header, at stage 4 or stage 8,
whose data had a correctable error. The read that a target-context update
makes of the word it replaces is not counted when its error is correctable.
A middle or last packet that reads its bank but takes the word of a write
that was still in stage 10 is not counted either. ``ECC_UNCORRECTED`` counts
each header deferred with ECC, each message-context read that had an
uncorrectable error, and each target-context update whose replaced word had
one. A header that takes its context from the write buffer or from an
earlier header reads no target-context macro, but it inherits an
uncorrectable error that the earlier header found.

9 Reset and initialisation
==========================

Each reset is synchronised in its own domain and applied synchronously. The
core is in reset from 3 to 5 ``core_clk`` cycles after ``core_rst_n`` falls
until 3 to 5 cycles after it rises. Each reset must be held low for at least
16 ns, two ``ring_clk`` cycles.

While the core is in reset, headers are ignored and produce no defer,
``upd_ready`` is low, and ``res*_valid``, ``dfr*_valid`` and ``cpl_valid`` are
low. Headers in flight are dropped. The completion queue, credits,
identifiers, write buffers and core registers return to their reset state.

When the core leaves reset, the initialisation sweep writes every word of
every macro with the zero context and its check bits, one address per cycle
in all macros at once, for 256 cycles. During the sweep ``upd_ready`` stays
low and every header is deferred INIT. Headers presented within 4 cycles
before the core leaves reset are either ignored or deferred INIT. The first
header that can be accepted is the one presented in the cycle after the
sweep ends, 256 cycles after the core leaves reset, and every header from
then on is decided by the other rules.

The ring node is in reset from at most 4 ``ring_clk`` cycles after
``ring_rst_n`` falls until at most 4 cycles after it rises. Flits that reach
the node while it is in reset are dropped. A reset of
``ring_rst_n`` alone abandons any register access in flight,
clears the ring registers, and leaves the core running. A core-register
access that the core side was serving is completed there and its
acknowledge is dropped. A reset of ``core_rst_n`` alone leaves the ring node
running: while the core is in reset or sweeping, seen through a synchroniser
on ``ring_clk``, every access to a core register is answered with status
error within 4 ``ring_clk`` cycles, as a ring register is.

10 Register ring
================

10.1 Node behaviour
-------------------

The node forwards every flit to ``ring_out`` two ``ring_clk`` cycles later,
through its pin registers, except a request whose node field equals the
parameter ``RING_NODE`` (0 by default). The node takes such a request and
sends an empty slot in its place. When the access is done, the node sends
the response, with the request's address, node and write bit, in the first
cycle in which it would otherwise send an empty slot. A request for this
node that arrives while another is in progress is turned in place into a
response with status busy.

Registers in the ring domain answer within 4 ``ring_clk`` cycles. Core
registers are reached through a request and acknowledge handshake and answer
within 16 ``ring_clk`` cycles. An address that holds no register answers with
status error. Writes to read-only registers are ignored and answer done. A
response carries the read data for a read, and the request's data field
otherwise. A busy response is the request itself with response set and
status busy.

10.2 Registers
--------------

All registers are 32 bits wide. Counters wrap, and a write loads the written
value, so events in the cycle of the write are lost. Headers are counted when
their result or defer leaves, and completion slots when their beat is taken,
and each count reaches its register within 4 ``core_clk`` cycles. A write of
a core register takes effect in one ``core_clk`` cycle, whose distance from
the request depends on the phase of the two clocks and not on the address.
The two ``STATUS`` bits are synchronised apart, so a read during a change of
state can show a combination that the core never had.

=======  ======================  ======  ======  ============================================
Address  Name                    Domain  Access  Function
=======  ======================  ======  ======  ============================================
0x00     ``ID``                  ring    RO      0x5258_01NN, NN = PIPES
0x01     ``STATUS``              ring    RO      bit 0 core_in_reset, bit 1 init_done, bits 31:2
                                                 reserved
0x10     ``HDR_ACCEPTED``        core    RW      headers accepted
0x11     ``HDR_DEFERRED``        core    RW      headers deferred
0x12     ``CPL_SENT``            core    RW      completion slots sent
0x13     ``ECC_CORRECTED``       core    RW      correctable errors, all stores
0x14     ``ECC_UNCORRECTED``     core    RW      uncorrectable errors, all stores
0x15     ``UPD_APPLIED``         core    RW      updates given a slot
0x20     ``ECC_THRESHOLD``       core    RW      correctable-error alarm level, reset 0xFFFF_FFFF
0x21     ``ECC_ALARM``           core    RW      error alarms (section 10.4)
0x22     ``ECC_INJECT``          core    RW      error injection (section 10.3)
=======  ======================  ======  ======  ============================================

10.3 Error injection
--------------------

``ECC_INJECT`` bits 1:0 select the store (0 target contexts, 1 SRQ contexts,
2 message contexts, 3 none), bit 2 selects a double-bit error (0 single),
and bit 3 arms the injection. Exactly one write of the selected store after
the arming inverts code word bit 0, and bit 1 too for a double-bit error,
and the block then clears bit 3. Bits 31:4 are reserved. For target contexts
this is the first write-back decided after the arming, for message contexts
the next message-context write, and for SRQ contexts the next SRQ update,
whose copy in every pipe is written with the error. In an idle block it is
the next write of the store. With traffic running, which word takes the
error is free. Only reads of the macro see the error, and a header that
takes the word from a write buffer sees it without the error.

Errors are counted as section 8.5 states. A correctable error is corrected
in the header's use of the word, and the word is corrected in the macro by
the next write of it.

10.4 Error alarms
-----------------

``ECC_ALARM`` holds one alarm bit for each kind of error. Each bit is set by
the block and cleared by a write of 1 to it, and a write leaves every bit to
which it writes 0 unchanged. The bits are listed below.

====  =============  =============================================================
Bit   Alarm          Set by
====  =============  =============================================================
0     correctable    counted errors that carry ``ECC_CORRECTED`` from below
                     ``ECC_THRESHOLD`` to or above it, set in the cycle after the
                     one in which the crossing error is counted
1     uncorrectable  an error counted by ``ECC_UNCORRECTED``, from any store, in the
                     ``core_clk`` cycle in which it is counted
31:2  reserved
====  =============  =============================================================

Bit 1 exists from release 1.2 on. In release 1.1 it reads 0 and a write to it
has no effect.

When a set and a clear of one bit fall in the same cycle, the set wins and
the bit reads 1. A write of ``ECC_CORRECTED`` or ``ECC_THRESHOLD`` never sets
bit 0. Errors counted in the cycle of a write of ``ECC_THRESHOLD`` do not set
bit 0. A write of ``ECC_UNCORRECTED`` drops the errors of its own cycle from
the count, as every counter write does, so these errors do not set bit 1, and
the write itself never sets it. A core reset clears both bits, and a ring
reset leaves them unchanged.
