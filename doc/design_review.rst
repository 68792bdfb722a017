.. ----------------------------------------------------------------------------
.. design_review.rst : plan review findings and their cover
.. ----------------------------------------------------------------------------

=========================
Ljutomer-RXD Design Review
=========================

1 Plan review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below is a failing case worked through the plan, with the fix that
the plan took and the test or run that covers it. Runs are named by the
testbench's ``+test`` argument.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Fix                                         Covered by
====  ========  ============================================  ==========================================  ==============================
R1    high      Two middle packets in one message-context     One decision point at stage 7. MCBANK       ``test=message``, pipeline
                bank on both lanes both pass stage 7, then    defers lane 1 there. The message write      model
                collide at the single-port bank. Dropping     buffer is reserved at stage 7. An
                one after its PSN moved leaks the message.    uncorrectable message word fails the
                                                              message instead of deferring.
R2    high      ``cpl_ready`` registered at the pin sends a   ``cpl_ready`` drives the output register's  ``test=workload`` throughput,
                beat every second cycle, 1.0 completions a    load enable and the queue pop directly.     ``test=backpressure``
                cycle against 1.75 needed.
R3    high      A find-first search pushes one identifier     Identifiers interleaved over four banks,    ``test=exhaust``, message
                twice, so two messages share a context, and   one queue each, reserved when queued.       model
                one a cycle cannot feed two first packets.    Lanes granted from different banks.
R4    high      ``cpl_ready`` low for 1,000 cycles: each      Credits beside the allocator, taken only    ``test=backpressure``
                header takes an identifier and is then        by accepted headers at stage 7.
                deferred for lack of a credit, so all 1,024
                leak.
R5    medium    A header copies a write-buffer slot at stage  The hit is copied into the header's own     ``test=hazard``, pipeline
                3, the slot drains and is reused, and the     register in the cycle of the compare.       model
                header later reads another QP's context.
R6    high      At N = 5 or 6 the macros do not fit two       Third row of 256x64 pairs along the spine   trial placements at N = 2 and
                bands of the 63% outline.                     at N = 5 and 6. Outline derived per N.      N = 6, floorplan check
R7    medium    Core reset held while the ring reads a core   Core reset and sweep state synchronised     ``test=reset_core``
                counter: no acknowledge, the ring stalls.     into ``ring_clk``. The node answers at
                                                              once with status error.
R8    medium    The kit's SRAM models OR writes into the old  Own macro models with a plain overwrite.    every run, and the four-state
                word, so read-modify-write stores garbage.                                                run after reset
R9    medium    One feed point per bump at 50 um gives 2.7%   Bumps at most 50 um apart per rail, M9      sign-off ``ir``
                static drop in the north band.                straps under them, points along the
                                                              straps under each pad.
R10   medium    ``cpl_data`` needs 258 bits for two slots     Each slot's valid bit inside its own half.  Interface section 3.4, pin
                with separate valid bits. South pin count     South count corrected.                      placement check
                off by one.
R11   medium    Syndrome, correction and the forwarding mux   Syndrome and correction in stages 5 and 6.  placed timing at the slow
                of a 128-bit word in one stage: 720 to 950                                                corner
                ps against 882 ps.
====  ========  ============================================  ==========================================  ==============================

2 Second review
===============

A second reading of the plan found the cases below. Each was settled in the
specification and is covered by a directed test.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Outcome                                     Covered by
====  ========  ============================================  ==========================================  ==============================
S1    high      A header passes against the PSN forwarded     DEP defers the later header at stage 7,     ``test=hazard``, pipeline
                from the header one cycle ahead, which is     and the identifier granted one cycle        model
                then deferred at stage 7. A middle packet     earlier is handed to a middle packet
                one cycle behind its first packet misses the  right behind its first packet.
                identifier granted at stage 7.
S2    high      Packet kind is never checked against the      STATE defer for a middle or last packet     ``test=psn``, message
                open state, so a stray middle packet reaches  with no open message and for an only or     model
                a reused identifier, and repeated first       first packet with one open.
                packets leak identifiers.
S3    high      A freed identifier meets a full bank queue    A freed identifier that finds its queue     ``test=exhaust``, message
                and is lost.                                  full is marked free in the map.             model
S4    high      An uncorrectable message word closes the      The message is marked failed and keeps its  ``test=ecc``, message model
                message at stage 9 without a credit, and      identifier. Later packets get error
                frees an identifier that the target context   results, and the last packet, which holds
                still names.                                  a credit, sends the error completion.
S5    medium    An update over a context with an open         The update frees the identifier at stage    ``test=update``, message
                message leaks the identifier.                 7, in order behind the QP's headers.        model
S6    medium    An update waits without limit behind          An update waits at most 8 header cycles,    ``test=update``
                headers to one pipe, and the header that      then takes the slot and the displaced
                would lose the slot has no defer rule.        headers are deferred COLLIDE.
====  ========  ============================================  ==========================================  ==============================

3 Model counterexamples
=======================

The Murphi models found one fault in the specification as first written
(P1), and showed each rule to be needed by failing without it. Each
counterexample is replayed at the ports as a named case of a testbench run.

====  ==============================================================  ==========================
Id    Case                                                            Run
====  ==============================================================  ==========================
P1    An update behind a header deferred DEP frees an identifier      ``test=exhaust``
      that was never granted. Fixed: the context is corrected from
      stage 8 and from the previous cycle's record.
P2    A header one cycle behind a first packet needs the granted      ``test=exhaust``
      identifier.
P3    At stage 6 the stage-7 bypass must win over the capture from    ``test=exhaust``
      stage 8.
P4    A header forwarded from a header deferred at stage 7 must be    ``test=exhaust``
      deferred DEP.
P5    An SRQ update must be written at its own stage 4.               ``test=update``
M1    Packet kind against the open state (STATE).                     ``test=exhaust``
M2    A freed identifier meeting a full queue goes back to the map.   ``test=exhaust``
M3    An update over an open message frees its identifier.            ``test=exhaust``
M4    An uncorrectable message word with no credit left closes the    ``test=ecc``
      message only at the last packet.
M5    An uncorrectable target context under an open message takes     ``test=reset_core``
      its identifier out of service until core reset.
U1    An update waits at most 8 header cycles behind one pipe.        ``test=update``
====  ==============================================================  ==========================
