.. ----------------------------------------------------------------------------
.. design_review.rst : plan review findings and their cover
.. ----------------------------------------------------------------------------

==========================
Ljutomer-RXD Design Review
==========================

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

3 Implementation review
=======================

The routed block was read after runs R08 to R10, against the sign-off
reports, the flow's scripts and the records. Each finding below came with
a failing figure from a report or a script, and each was settled by the
run named beside it.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Outcome                                     Run
====  ========  ============================================  ==========================================  ==============================
I1    high      Scan enable repaired at placement only: 45    Repaired again after the tree and after     R13 sign-off timing: no pin
                SE pins over the 0.32 ns slew limit at SS,    global route with its case analysis         over a limit in either mode
                worst 0.467 ns (R09).                         lifted, 20% of each limit in hand.
I2    high      Static drop never judged. With the feeds      A second M8 strap of each rail between      R19 sign-off ``ir``: VSS
                clipped, R10 dropped 3.20% on VDD and 2.19%   its bump rows (R15): VDD 2.40%, VSS         1.69%, VDD 2.40%; R25
                on VSS, at edge strips 27 to 37 um from the   1.69%. Then three 2 um M8 and M9 straps a   sign-off ``ir``: VDD 1.46%,
                rail's nearest M8 strap.                      rail in each bump pitch and M7 pairs at     VSS 1.19%
                                                              5.4 um (R25). Feeds unchanged.
I3    medium    The timing audit never ended, so sdc,         Audit given eight times its time-out. On    R10 audit: sdc, constrained,
                constrained, exceptions and clocks were       R10 it passed all but clock-pin slew at     exceptions and port skew pass;
                unjudged.                                     TT, 75.2 ps on 74 pins (at most 60), from   R17: 33.2 ps worst at TT on
                                                              the SRAM leaves hung after the tree.        sign-off's extraction
I4    medium    Global route overflowed by 669 to 700         Ring pins in one window at the ring's       R11 to R14, R27; scan pins
                tracks, routed with ``-allow_congestion``.    channel, routability-driven placement,      at the channel mouths (R26)
                                                              layer adjustments by layer role, the two    and strip blockages (R28)
                                                              rails' M5 straps apart (30 tracks, R19),    not kept; zero not reached
                                                              placement density 0.50 (4 tracks, R27).
                                                              What is left in the south strip is the
                                                              bank select of pipe 2's TC macros crossing
                                                              a back-to-back pair (R29 record).
I5    medium    The hold ECO added 3,151 cells to a routed    SRAM clocks lead their registers by 40 ps,  R11, R17 (ECO changes no
                layout that read -2.1 ps.                     hold is mended at global route with the     cell)
                                                              margin that sign-off needs, and the ECO
                                                              times on sign-off's extraction.
I6    medium    The clock tree was the builder's own, with    Trunk from the pin up the message-context   R11; figures in the
                the SRAM clock pins hung on the nearest leaf  channel to the spine, tree rooted there,    specification, clocking
                after it (207 to 397 ps against a register    SRAMs kept on the tree with a lead.
                mean of 357.5 ps on R10).
I7    medium    Wire-delay correlation 37.9% against 90%,     Three attempts: estimates on the route's    R21, R22, R23; stays listed
                with the estimate taken on a second global    own guides, a least-squares fit of layer
                route of the ECO'd layout.                    and via values, and the router's layer
                                                              moves measured and tried.
I8    medium    The router followed guides other than those   The route stage keeps its own fresh         R12 (-63.5 ps on the saved
                the global-route stage was timed on (45,372   global route. Routed on the saved guides,   guides), R13 (+37.6 ps)
                of 120,843 nets differ).                      setup fell by 84 ps.
I9    medium    The layout tool's extraction gave 7.5% more   The ECO and the views extract in OpenROAD   R19 sign-off timing: hold
                capacitance than sign-off's: hold +8.6 ps in  as sign-off does, and hold is mended to     +8.1 ps, equal to the ECO's
                the flow, +2.1 ps at sign-off (R13).          16 ps at global route.                      own figure
I10   medium    One SRAM read-data wire of pipe 1 ran 200 um  No wire longer than 100 um is left          R15, R17
                from the south band unbuffered and took 450   unbuffered at placement.
                ps at SS (R15).
I11   low       Mutant survivor 8: lane 1's message-context   The ecc run now corrects words read on      Sign-off ``mutants``: 29 of
                correction was never exercised.               both lanes in all banks. The survivor       30; survivor 8 listed
                                                              stands: it changes the result only at
                                                              syndrome 0x4D, which no port can make, and
                                                              only in a field the interface leaves open.
I12   low       The timing views cannot carry the reset       Integration notes give the reset inputs'    R24
                inputs' bound, which ignores clock latency.   bound from the specification.
I13   low       The fast view gives ``cpl_ready`` 12.1 ps     A scratch timing session puts the port's    R29 record, section 7; a
                less hold than sign-off (R29).                worst hold path at an endpoint whose own    5.1 ps offset of that
                                                              worst path starts elsewhere, so sign-off's  session at another flop
                                                              table never pairs them; there the view      is not explained
                                                              reads 1.2 ps more than the session. The     R33: 0.5 ps apart
                                                              difference lies in the comparison.
====  ========  ============================================  ==========================================  ==============================

4 Area recovery review
======================

The release 1.0 layout (R29) was read again for its hold cells and its
last tracks of overflow, against the flow's logs and the sign-off
reports. Each finding came with a figure from those reports, and each was
settled by the run named beside it.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Outcome                                     Run
====  ========  ============================================  ==========================================  ==============================
A1    high      13,975 hold cells, 11.8% of all cells, 9,868  Chains stitched again after the tree, a     R31 trials; R33: 95 hold
                of them ahead of scan inputs. Chains were     leaf at a time. Ends under 8 ps of hold     cells ahead of scan inputs
                stitched by location before the tree, so a    after the tree fell from 3,597 to 948, 149
                shift path between leaves paid the derates    of them scan inputs.
                of the clock paths that its flops do not
                share.
A2    high      Hold was padded twice, to 8 ps after the      Hold is mended once, in the ECO, on the     R31 trials; R33: 761 hold
                tree and to 16 ps at global route, whose      extraction that sign-off reads, in two      cells in all, 17,512 um2 of
                estimate drifted from sign-off by up to       rounds at 2 ps, on ends that miss only,     cells
                11.2 ps. The repair also padded ends that     with the kit's delay cells.
                met its margin.                               This replaces the scheme of I5 and I9.
A3    medium    Overflow of 4 to 5 tracks with or without     Both bands turn their read data to the      R32 trials; R33: no overflow
                the hold cells, in the south die-edge         spine, and the placer aims at 85% of        at global route or in the
                strip, where pipe 2's read multiplexer        routing capacity.                           route stage's global route
                crossed a macro pair between two channels.
A4    medium    With the read paths short, the worst setup    Estimated capacitance scaled by 0.90,       R32; R33 ``make
                path was spine logic, which global route      the median ratio of sign-off's              correlation``
                read 39 ps below sign-off, against 25 ps      extraction to the estimate on nets over
                allowed (R32 trial F2r).                      50 um.
A5    low       Input-port registers take most of the hold    Listed. The port budgets stay, so these     R31 section 4; R33 hold
                cells left. A port's minimum delay counts     ends stay padded.                           cells by class
                from the mean arrival with the early
                derate, and the register's clock comes with
                the late one.
====  ========  ============================================  ==========================================  ==============================

5 Metal-change review
=====================

Release 1.2 asked for a change of function in metal alone on a base with
spare cells. The findings below came from the review of the 1.1 layout and
from building the base and the change. Each was settled or listed by the
run named beside it.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Outcome                                     Run
====  ========  ============================================  ==========================================  ==============================
E1    high      The 1.1 layout held no spare cells, so any    83 groups of ten cells placed fixed on a    R36: every logic cell within
                change of function needed every mask again.   38 um lattice before the logic, each with   24.3 um of a group, 95% within
                                                              a scan flop on core_clk; 81.1 um2.          20.1 um
E2    high      A net named like an instance stops the        The tie nets are named ``spare_NNN_low``.   R36 ``structure``, ``equiv``
                sign-off's netlist reader: the first base
                named each group's tie net as its tie cell.
E3    medium    Hold at sign-off was +1.8 ps at FF against    Three SRAM write-data ends, which the       R33 data; R36 and R39 lists
                the ECO's hold margin of 2 ps (R33).          ECO's first round read at +2.3 to +2.5 ps
                                                              on sign-off's extraction. The 0.5 ps lies
                                                              in the timers, at the macro clock's last
                                                              buffer. The margin covers the timers'
                                                              difference of at most 0.7 ps; the second
                                                              round times the layout tool's extraction
                                                              and guards less (Flow Notes, 3.3).
E4    medium    The layer values' C is scaled by 0.90 on a    The layout tool's extractor reads a         R33 data; Flow Notes, 3.3
                fit to the layout tool's extraction, which    median 6.0% more C than sign-off's by its
                reads about 6% over sign-off's.               model, not by a setting: grid 1.6, cells
                                                              0.8, vias 1.0, wire ends 0.3 and bare
                                                              wires 1.5 points. A refit to sign-off's
                                                              extraction is given; the frozen base keeps
                                                              the scale.
E5    medium    A set of the alarm in the cycle of a clear    The testbench sends its writes in a 50 ps   R38 (gate-level runs failed
                can only be hit at the ports if a ring        phase window and steps the header's delay   at 0.3 ns); R39
                write lands in a known core cycle. A window   until the counter write and the error
                of 0.3 ns straddled a core_clk edge after     meet; the model decides each outcome. It
                the crossing, and the write moved a cycle     passed 24 of 24 seeds.
                between steps.
E6    high      Repair keeps the synthesized names of nets    The patch takes the core reset through a    R37: sign-off's ``equiv``
                whose logic it rebuilds. The first patch      spare inverter. The base nets that it       passes on the release, and
                took ``_029761_``, the reset in synthesis,    takes were checked against their            ``make equiv-release`` says
                which in the final base is its complement:    function in the final base.                 EQUIVALENT
                sign-off's ``equiv`` failed ``read_data[1]``
                and the project's proof refused.
E7    medium    The project's equivalence proof pairs         ``eco/uncorrected_alarm.map`` names the     R37
                registers through synthesis names, and a      spare as the register in a copy of the
                metal-only change cannot rename the spare     netlist for the proof. A wrong pairing
                flop: without a map the proof stopped         fails it.
                unpaired, INCONCLUSIVE.
E8    low       In the base, the global-route repair sized    Kept: 17,723.8 um2 of cells and 12.4%       R36, R39
                11,608 cells in its first step, which R33's   SLVT, within 17,900 um2 and 25%. It also
                repair had taken back, for +33 ps of setup.   put ``upd_data[49]``'s input buffer 90 um
                                                              inside the core, where the views time the
                                                              port 10.6 ps apart from sign-off; listed.
E9    low       A port that drives a long wire has a view     A study (``eco/upd_data_49_port.eco``)      R42: views within 5 ps at
                that lumps the wire into its pin: at          gives ``upd_data[49]`` the buffer of        every port but the resets;
                ``upd_data[49]`` the views read 8.2 to        spare group 068, 30 um from the pin, in     not applied to release 1.2,
                10.6 ps more hold and 8.9 to 10.0 ps less     five patch lines and no moved cell.         whose signed-off GDS the DRC
                setup than sign-off.                                                                      draws judged; listed
====  ========  ============================================  ==========================================  ==============================

6 Model counterexamples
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

7 Speed-grade review
====================

Release 1.3 asked for a new layout of every mask at 1,200 MHz with the
function of release 1.2 in the RTL. The findings below came from timing
the 1.2 base at 833 ps, from the layouts at 1,200 MHz and from the review
of 1.2 (E3, E4, E8, E9). Each was settled or listed by the run named
beside it.

====  ========  ============================================  ==========================================  ==============================
Id    Severity  Failing case                                  Outcome                                     Run
====  ========  ============================================  ==========================================  ==============================
G1    high      ``cpl_ready`` drove the enable of the         The gate now opens whenever the queue       R43: -8.6 ps, 1 of 51,270
                completion beat's clock gate, whose clock     holds a beat, and ``cpl_ready`` selects     endpoints; R45: -22.7 ps;
                arrives 175 ps ahead of the registers: the    the new or the held beat at the beat        R51: +57.2 ps at SS
                1.2 base misses 833 ps there alone.           registers. Same function and latency;
                                                              bench, coverage and mutants pass.
G2    medium    Building that gate's clock late grew the      With G1 the tree builds no late gate:       R45; R46; R48 and R49: 1,626
                ``core_clk`` tree to 3,757 buffers in 13 to   1,626 buffers in 8 to 10 levels, skew       buffers, skew 22.1 ps
                16 levels (R45). Copying clock gates cut it   22.1 ps, without copies, so every
                to 1,278 (R46), but the equivalence proof     register of the netlist is one of the
                could not pair the copies and stopped         RTL; the copying hook is removed.
                undecided.
G3    medium    In the 1.2 base the global-route repair       Each port's net to its buffer is kept       R51: not settled. 36
                replaced ``upd_data[49]``'s input buffer by   from repair (Flow Notes, 3.4). The          input ports drive a
                one 90 um inside the core, and the views      placement stage's timing repair still       repair buffer 3.5 to
                timed the port 10.6 ps apart from sign-off    replaced the buffer itself at 36 inputs     146 um from the pin; the
                (E8, E9).                                     by one further in: the kept net does not    views differ by 5.2 to
                                                              keep its buffer. Open; the next layout      12.5 ps at 6 of them
                                                              must keep the buffer cell as well.
G4    medium    The layer values were fitted to the layout    The values are fitted to sign-off's         R45 to R49; Flow Notes, 3.4
                tool's extraction and their C scaled by       extraction of R44's route, the first at
                0.90 (E4).                                    1,200 MHz, in one step, with no scale.
G5    medium    The ECO's second hold round timed the         Every hold round times sign-off's           R49: one round, worst
                layout tool's extraction and left SRAM        extraction; up to three rounds. Seven       +2.08 ps by the ECO, +1.0
                write-data ends under its 2 ps margin at      ends still lie under 2 ps at sign-off,      ps at sign-off (FF); 7
                sign-off (E3).                                which the ECO read at 2.08 ps or more:      ends listed in R49,
                                                              the gap is between the two timers.          section 5
G6    low       Without copied gates the ECO adds 1,587       Cause: the removed hook also set the        R48 to R50; R53, R54:
                hold cells, 1,533 of all hold cells at        tree builder's latency option, so the       1,629 hold cells, 450
                macro pins, against 83 with copies (R46).     SRAM clock pins lost their lead. The        at macro pins; tree of
                                                              hook gives the option again from 1.4,       3,762 buffers
                                                              with hold cells of unit drive, which
                                                              without the lead took 4,744 cells. The
                                                              tree then grew to 3,762 buffers in 9 to
                                                              14 levels, cause not found.
G7    low       The sign-off records of R36 and R39 gave no   ``make worst-paths`` times sign-off's       R51
                worst paths.                                  layout and extraction one corner to a
                                                              session, with its libraries and
                                                              on-chip variation, and gives the ten
                                                              worst setup paths by group and the five
                                                              worst hold ends.
====  ========  ============================================  ==========================================  ==============================
