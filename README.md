# Ljutomer-RXD

Ljutomer-RXD is the XRC receive dispatcher of an 800G RDMA NIC. It is one
flat ASAP7 block, `rxd`, on `core_clk` at 1,200 MHz (0.833 ns; SS, 0.63 V,
100 C) with a register ring on `ring_clk` at 125 MHz. Two header lanes
enter on the west edge, one header each per cycle. Each header is steered
by its target QP to one of N = 3 context pipes, checked against its XRC
target context and SRQ context, and answered exactly 12 cycles later with
a dispatch result on the east edge or a defer on the west edge. Finished
messages leave as two-slot completion beats on the east edge, and context
updates enter on the north edge. The block holds 34 SRAM macros, every
word protected by SEC-DED, and 83 groups of spare cells for later changes
in metal alone. Release 1.4 is a new layout of every mask at 1,200 MHz:
a DEP defer no longer passes from each header of a QP to the next, no
cell of sub-unit drive stands in the layout, and the SRAM clock pins are
built ahead of the registers again.

![Routed rxd block](doc/rxd_layout.png)

The picture shows the routed layout of release 1.4 (run R54), with the
cell density in colour: the macro bands north and south, their pin edges
facing the channels and their read data facing the spine, and the logic in
the spine between them. `make final` writes it.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.4 | `750c1df`, whose layout is that of `e2ec4da` | R54 (`--record`), R55 (`--release`); DRC draws R56; trials R53 | DEP defers no longer chain; hold repair and spare groups of unit drive or more; the SRAM clock lead built again; the size limit at the planned 80,000 cells |
| 1.3 | `1aad4ef`, whose layout is that of `8611f3c` | R49 (`--record`), R51 (`--release`); DRC draws R52; trial R50; studies and trials R43 to R48 | `core_clk` at 1,200 MHz; the alarm in the RTL; the completion beat selected at its registers; port nets kept from repair; layer values fitted to sign-off's extraction; every hold round on it |
| 1.2 | release `d33f7d1`, base `ebf3aec` | base R36 (`--record`); patch R37; release R39 (`--record`), R40 (`--release`); DRC draws R41; port-buffer study R42 | the uncorrectable-error alarm in `ECC_ALARM` bit 1, made by a metal-only patch on a base that holds 83 spare cell groups |
| 1.1 | `a67f240` | R33 (`--record`), R34 (`--release`) | area recovery; estimates held to sign-off's extraction |
| 1.0 | `c101d5b` | R29 (`--record`), R30 (`--release`) | the first layout with SIGNOFF PASS |

`make` builds the layout of release 1.4 from committed files, and
`make signoff` signs it off with `signoff/rxd_1200.toml`. The earlier
releases build from their own commits, each on a checkout of
that commit with its own README: `make signoff` builds and signs off 1.0
(`c101d5b`), 1.1 (`a67f240`), the base of 1.2 (`ebf3aec`) and 1.3
(`1aad4ef`), and `make` then `make signoff-release` build and sign off
release 1.2 (`d33f7d1`). Release 1.3 behaves as given in the Interface at
its own commit, whose DEP rule chains (section 5.2, code 4), and its
layout holds the sub-unit delay cells that 1.4 takes out.

R54 is `make` on a clean checkout of `e2ec4da` with an empty build folder
(9 minutes), then the whole `signoff run signoff/rxd_1200.toml --record`
alone on the machine for its first 20 minutes, with the project's checks
and a rebuild of the 1.3 layout beside its last audits: **SIGNOFF PASS**,
28 checks passed, in 52 minutes. It wrote the 1,200 MHz rows of `runs/signoff.csv`,
committed as `750c1df`. R55 is `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of `750c1df` with an empty build folder: **SIGNOFF PASS**
with the release bars, 29 checks passed, the record among them (23 of
23), in 66 minutes with the build, then the project's checks, clock
figures and views. Its final DEF and netlist have the same content as
R54's. R56 rebuilt `750c1df` on another machine, with the same DEF and
netlist content, and drew further DRC windows on it (Status). R53 is two
trial layouts of the 1.3 RTL with hold cells of unit drive, one without
and one with the SRAM clock lead, judged at the ECO. The commits after
`750c1df` change documents, records, the pending list and the layout
picture, and bring release 1.2's patch files back outside the build; none
changes the layout. The test command, `make ci`, passed all three of its
steps on a clean checkout of `9f66479` with an empty build folder and an
empty `HOME` (23 minutes), on R56's machine.

## Targets and results

The table sets release 1.3 beside release 1.4, both at 1,200 MHz. Each
figure names its run: a testbench run, a flow run recorded in `runs/`, or
a whole sign-off run. The run column names the sign-off check or make
target. Timing and power figures rest on the SRAMs' typical-only Liberty
and are estimates.

| Target | Limit | 1.3 (R49, R51) | 1.4 (R54, R55) | Run |
|---|---|---|---|---|
| `core_clk` at SS | 1,200 MHz | 1,200 MHz (0.833 ns) | 1,200 MHz (0.833 ns) | `slack` |
| Header to result latency | 12 cycles | 12 cycles | 12 cycles | `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | 1,667 | `bench` (`test=workload`) |
| A QP with a header in every cycle and a go-back-N transport recovers from a defer | every packet accepted | not met: 0 of 40 packets in 3,000 cycles after a CREDIT defer, 4 and 4 of 62 after an MCWBUF defer (cases R1 and R2 on the 1.3 RTL and reference model) | 40 packets in 110 cycles; 62 and 62 in 288 cycles | `bench` (`test=hazard`, cases R1, R2) |
| Synthesized cells | the size check counts cells less buffers and ties against 1.5 times the planned 80,000, so at most 120,000; N is the pipe count nearest 80,000 cells at the first synthesis (R02: 83,719 cells at N = 3) | 91,922 synthesized (judged then against 240,000) | 92,067 counted of 92,626 synthesized | `size` |
| Setup WNS, all modes and corners, extracted | >= 0 | +51.0 ps (func, SS, SRAM read data to a syndrome register); shift +591.7 ps | +29.7 ps (func, SS, SRAM read data to a syndrome register); TT +130.2, FF +175.2 ps; shift +572.9 ps | `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +1.0 ps (FF, `upd_data[22]`); SS +8.4 ps, TT +4.7 ps | +1.1 ps (FF, `ring_in_data[13]`); SS +5.0 ps, TT +3.3 ps | `slack` |
| Sub-unit drive cells in the layout | none on a signal path | 1,587 HB1xp67 to HB4xp67 hold cells and 83 spare HB1xp67 | none among 110,483 standard cells | `make drives` |
| Hold cells, all stages | at most 3,500 | 1,924: 22 placement, 155 tree, 160 global route, 1,587 ECO; 1,533 at macro pins | 1,629 (1,562 BUFx2, 67 BUFx4): 25 placement, 61 tree, 69 global route, 1,474 ECO; 254 scan inputs, 924 D pins, 450 macro pins, 1 mixed | `make hold-cells` |
| Cell area | at most 18,600 um2 | 17,770.3 um2, 107,608 cells | 18,044.1 um2, 110,483 cells (+273.8 um2, +1.5%) | `placement` |
| Area by kind | shown | tree 303.1, hold 142.9, port buffers 74.9, repair 957.8, spares 81.1, logic 16,210.4 um2 | tree 642.2, hold 120.7, port buffers 75.1, repair 954.7, spares 82.3, logic 16,169.1 um2 (1.3 rebuilt beside it) | `make area-by-kind` |
| Power on the workload, TT | at most 240 mW | 227.6 mW: internal 126.1, switching 6.9, leakage 4.7; clock 8.4, sequential 12.9, combinational 2.1, macros 204.2 | 228.1 mW: internal 126.6, switching 7.0, leakage 4.6; clock 9.1, sequential 12.8, combinational 2.0, macros 204.2 | `power`, `make power-by-kind` |
| Die area, core aspect | at most 93,850 um2; 1.59 to 1.61 | 93,849 um2; 1.600 | the same | `goals` |
| SLVT share of cells | at most 25% | 14.3% (15,431 cells) | 8.8% (9,676 cells) | `make checks` |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | `routing` |
| DRC | clean | clean in the 195 windows of R49 and R51; 454 of 975 judged over 5 draws (R52) | clean in the 195 windows of R54 and R55; 545 of 975 judged over 8 draws, 150 of them over the macro bands (R56) | `drc` |
| LVS | clean | clean: metal and vias traced to every pin, no device extracted (the kit has no LVS deck) | clean, the same way | `lvs` |
| Slew, capacitance, fanout; clocks; constraints audit | Liberty and SDC limits; 60 ps clock slew, port registers near the mean; nothing unconstrained | pass (worst slew 0.254 ns at a clock gate's test enable, SS; clock slew 35.0 ps at TT; port registers within 9.4 ps) | pass (worst slew 0.253 ns at a clock gate's test enable, SS; clock slew 25.6 ps at TT; port registers within 17.0 ps of 41.7) | `electrical`, `clocks`, `sdc`, `constrained`, `exceptions` |
| SRAM clock lead | 40 ps ahead of the registers, planned | none: 4.0 ps after the register mean at SS | 34.2 ps ahead at SS, 19.8 ps at FF | `make clock-figures` |
| Static IR drop per rail | 2% | VDD 1.73% (12.1 mV), VSS 1.51% (10.6 mV) | VDD 1.75% (12.2 mV), VSS 1.30% (9.1 mV) | `ir` |
| Global-route overflow | zero | 0 tracks on every layer M2 to M7; usage 21.8 to 38.3% | 0 tracks on every layer M2 to M7; usage 17.5 to 38.6% | flow figures |
| Routed ECO | a small scripted stage | hold repair, 1,587 cells, one round on sign-off's extraction | hold repair, 1,474 BUFx2, one round on sign-off's extraction, 2,280 nets rerouted | flow figures |
| Hold ends under the ECO's 2 ps margin at sign-off | none, or listed | 7 at FF, +1.0 to +1.8 ps, listed in R49 | 10 at FF, +1.1 to +2.0 ps: 2 `ring_in_data` inputs, 8 SRAM write-data pins, listed in R54 | `slack`, `scripts/hold_ends.py` |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 49.7% of 10,146 nets (open) | 49.2% of 9,818 nets (open) | `make correlation` |
| Post-global-route WNS against sign-off | within 25 ps | 15.7 ps apart (+35.3, +51.0 ps) | 8.7 ps apart (+21.0, +29.7 ps) | `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none | none | `make check-margins` |
| Four-state run, scan shift through 16 chains | pass | pass, 24,004 flops | pass, 24,007 flops (23,924 registers and 83 spare flops) | `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | 99.8% (1,016 of 1,018 lines), 99.1% (421 of 425 branches) | `coverage` |
| Netlist against RTL | equal | `equiv` 23,992 of 23,992 registers; `rtl` rests 109 of 76,473 points on random cycles; `make equiv` EQUIVALENT | `equiv` 23,994 of 23,994 registers; `rtl` rests 110 of 76,481 points on random cycles; `make equiv` EQUIVALENT (R54) | `equiv`, `rtl`, `make equiv` |
| Uncorrectable-error alarm | bench: set from each store, clear, set over clear, reset, bit 0 untouched | pass in the RTL: bench 16 of 16, gate-level 24 of 24 | the same | `bench`, `gatesim` |
| Spare cells | a group within 30 um of every logic cell; the same cells per group, none of sub-unit drive; the flop on an ungated `core_clk` leaf, in a chain, D tied | 83 groups of 10 cells with an HB1xp67, 81.1 um2; worst 24.3 um, 95th percentile 20.0 um | 83 groups of 10 cells, a second BUFx2 in place of the HB1xp67, 82.3 um2; worst 24.2 um, 95th percentile 20.1 um, median 13.0 um; ring flops within 13.5 um; each spare flop clocked by a tree buffer with no clock gate above it, D on its group's tie net (read from R54's DEF), and in the chains | `make spares` |
| Port buffers at their pins; views against sign-off | within 5 ps at every port but the two resets | not met: six inputs up to 12.5 ps apart; 36 inputs drive a repair buffer 3.5 to 146 um from their pin | not met: five inputs 5.7 to 14.4 ps apart (`hdr1_data[59]`, `[60]`, `[63]`, `[72]`, `cpl_ready`); 32 inputs drive a repair buffer 10 to 149 um from their pin | `make compare-views` |
| Protocol models | no error | no error | no error: 370,050 and 13,306,368 states | `make model` |

The README's figures come from R54 (on `e2ec4da`), R55 and R56 (both on
`750c1df`), whose layouts have the same content, and from the runs each
row names; the 1.3 figures come from its own records.

## Status

The sign-off command says SIGNOFF PASS on the layout of release 1.4, with
`--record` (R54) and with `--release` (R55). Release 1.4 is not signed off in full: its
port buffers do not all stand at their pins, so the views differ from
sign-off at five inputs, and the project's own wire-delay check fails, as
in every release since 1.0. Every other target is met.

Closed in release 1.4:

- A DEP defer no longer passes from each header of a QP to the next. The
  header behind a DEP header takes the stage-8 header's outgoing context
  at stage 6, and a DEP-deferred header is no source of DEP (Interface,
  sections 5.2 and 5.3; Specification, sections 3.2 and 9). The bench's
  cases R1 and R2, the CREDIT and MCWBUF inputs with a go-back-N
  transport, fail on the 1.3 RTL (0 of 40 packets; 4 and 4 of 62) and
  pass on 1.4. The reference model and the pipe model follow the rule.
- No cell of sub-unit drive stands in the layout. Hold repair inserts
  BUFx2 in RVT with every other buffer barred during it, and the spare
  groups hold a second BUFx2 in place of the HB1xp67; `make drives` fails
  on any sub-unit cell and is seen to fail on a DEF that holds one.
- The SRAM clock pins are built ahead of the registers again (34.2 ps at
  SS, for 40 ps planned), without which the unit-drive hold cells came to
  4,744 (R53, trial A).
- The size limit is the planned 80,000 cells, of which the size check
  allows 1.5 times; the limits files equal the locked ones.
- The Interface states the reset, SRQ-read, MCWBUF, identifier, completion,
  update, ring and alarm rules as the RTL has them.

Closed since earlier releases: the specification, interface and Murphi
models; the RTL at full size with N = 3 and the uncorrectable-error alarm;
the testbench with its reference model; the constraints of both modes at
833 ps; and the flow from synthesis through detailed routing, ECO and GDS
with scan, clock gates and 83 spare groups.

Open, none of them an item of the sign-off command:

- Ports kept at their pins is not met. The flow keeps each port's net to
  its buffer from repair, but the placement stage's timing repair replaced
  the buffer cell of 32 input ports by a repair buffer 10 to 149 um from
  the pin. The views then differ from sign-off by 5.7 to 14.4 ps at
  `hdr1_data[59]`, `[60]`, `[63]`, `[72]` and at `cpl_ready`, whose buffer
  stands at its pin and whose cause was not traced (R54). The integration
  notes, section 10, give a top the 13 ps to take off their hold. The flow
  must keep the buffer cell as well; the row stands in `signoff/pending`.
- Estimated wire delay within 15% of extracted reaches 49.2% of the 9,818
  routed nets over 50 um, against 90%. Three attempts on R10 (R21 to R23)
  found the cause: the router moves about 31% of those nets' wire to
  another layer of the same direction, and per-layer values cannot follow
  the extracted coupling. Fitting the layer values to sign-off's
  extraction (R45) did not change that. The row stands in
  `signoff/pending`.
- The `core_clk` tree grew to 3,762 buffers in 9 to 14 levels, 642.2 um2,
  from 1,626 in 8 to 10 levels in release 1.3 and 2,063 in R53's trial B,
  whose tree settings are the same. Its leaves drive 5 to 12 registers
  where B's drove 10 to 25; the cause was not found. The tree meets every
  clock limit; it takes 339.1 um2 more than release 1.3's tree, more than
  the 273.8 um2 by which all cell area grew (R54, sections 2 and 8).
- Ten hold ends lie under the ECO's 2 ps margin at sign-off, at +1.1 to
  +2.0 ps at FF: two `ring_in_data` inputs and eight SRAM write-data pins.
  The ECO read every end at +2.14 ps or more on the same extraction, so
  the gap is between the two timers (R54, section 6).
- The sign-off command's DRC judges 195 of the die's 975 windows in each
  run; eight draws judged 545 windows of the 1.4 layout, all clean, and
  the other 430, 421 of them in the macro bands, are not judged (R56).
  Release 1.3's draws judged 454 windows of its own
  layout (R52).
- The pipe model's write buffer of three entries defers a third live
  header behind two, so the model never holds a header two behind a
  deferred one; the DEP mend rests on the bench's cases R1 and R2 and its
  random runs, and the model checks the rest of the rule.
- The `rtl` check rests the 110 `stage6_tc_syndrome` registers of the
  three pipes on 20,000 random cycles. `make equiv` proves the final
  netlist equal to the RTL at every output and macro input with `scan_en`
  at 0, its registers free, which covers those registers through what they
  drive.
- Mutant survivor 8 stays. It forces one syndrome bit of lane 1's
  message-context correction to 1 in the comparator of column pattern
  0x5D, which then also fires at syndrome 0x4D; that syndrome has even
  weight, so the word is uncorrectable and the block uses none of its
  data. No test at the ports can catch it (R54, section 4).
- The views differ from sign-off at the two reset inputs, whose bound the
  views cannot carry (R24); the integration notes, section 4, give it.

## Use

The sign-off command `signoff` is required; only its SIGNOFF PASS signs the
block off. The synthesis, layout, simulation and equivalence tools behind
the make targets, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout with its
Python module and the Debian package `rumur` (for `make model` only) are
needed as well.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through the ECO with early sign-off, the floorplan check, the equivalence proof and the spare groups' reach, then the project's own checks |
| `make` | the layout of release 1.4 (`final`) |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, under `build/flow/`; `final` writes DEF, netlist, SPEF, SDC, GDS and the picture |
| `make signoff` | every stage from scratch, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release`; R54 and R55 ran them one at a time), then the project's checks, the clock figures and the views |
| `make worst-paths SIGNOFF_TIMING=DIR` | the ten worst setup paths by group at SS and the five worst hold ends at FF, on a sign-off run's layout and extraction |
| `make area-by-kind` | cell area by kind and by unit; `AREA_BASE=LABEL=DEF` sets another layout beside it |
| `make spares`, `spares-bad` | the spare groups' reach from every logic cell, and the reach that it must fail; `SPARE_LIST=doc/spare_groups.rst SPARE_RUN=RNN` writes the list of groups for integration |
| `make views`, `compare-views` | the hand-off views (GDS, LEF, netlist, and at SS and FF the Liberty view, SPEF and each mode's SDC), and their port timing against a sign-off run |
| `make checks` | four-state run after reset, scan shift, SLVT count and sub-unit drive cells, each with its bad case |
| `make equiv`, `hold-cells`, `correlation`, `check-margins`, `check-feeds`, `check-floorplan`, `clock-figures`, `fit-rc` | the equivalence proof of the final netlist, the hold-cell count, and the flow's own checks, figures and wire fit |

Every stage reruns only when the content of its inputs changes, and runs
on 8 threads, so a rerun repeats exactly. A target run with another
`THREADS` rebuilds every stage.

## Contents

| Path | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes with the spare group list, flow notes |
| `rtl/` | the RTL, one module per file, and the macros' own models |
| `tb/` | the testbench and the reference model |
| `formal/` | the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library (`lib/`) and this block's setup, floorplan (with its power grid), clock and ECO files (`rxd/`) |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks and counts |
| `signoff/` | the sign-off configuration of the 1,200 MHz grade, its shared settings, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must fail on |
| `eco/release_1.2/` | release 1.2's metal-only patch and the port-buffer study, as they stood in `b01e7b5`, where they run; neither make nor CI reads them |
