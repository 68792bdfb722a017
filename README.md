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
in metal alone. Release 1.3 is the 1,200 MHz grade: a new layout of every
mask with the function of release 1.2, whose uncorrectable-error alarm is
now in the RTL.

![Routed rxd block](doc/rxd_layout.png)

The picture shows the routed layout of release 1.3 (run R49), with the
cell density in colour: the macro bands north and south, their pin edges
facing the channels and their read data facing the spine, and the logic in
the spine between them. `make final` writes it.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.3 | `1aad4ef` (tag `v1.3`), whose layout is that of `8611f3c` | R49 (`--record`), R51 (`--release`); DRC draws R52; trial R50; studies and trials R43 to R48 | `core_clk` at 1,200 MHz; the alarm in the RTL; the completion beat selected at its registers; port nets kept from repair; layer values fitted to sign-off's extraction; every hold round on it |
| 1.2 | release `d33f7d1` (tag `v1.2`), base `ebf3aec` (tag `v1.2-base`) | base R36 (`--record`); patch R37; release R39 (`--record`), R40 (`--release`); DRC draws R41; port-buffer study R42 | the uncorrectable-error alarm in `ECC_ALARM` bit 1, made by a metal-only patch on a base that holds 83 spare cell groups |
| 1.1 | `a67f240` (tag `v1.1`) | R33 (`--record`), R34 (`--release`) | area recovery; estimates held to sign-off's extraction |
| 1.0 | `c101d5b` (tag `v1.0`) | R29 (`--record`), R30 (`--release`) | the first layout with SIGNOFF PASS |

`make` builds the layout of release 1.3 from committed files, and
`make signoff` signs it off with `signoff/rxd_1200.toml`. The earlier
releases build from their own commits and tags, each on a checkout of
that commit with its own README: `make signoff` builds and signs off 1.0 (`c101d5b`),
1.1 (`a67f240`) and the base of 1.2 (`ebf3aec`), and `make` then
`make signoff-release` build and sign off release 1.2 (`d33f7d1`). Their
sign-off now meets the 1.3 testbench in the lock, so their own records
stand for them.

R49 is `make` on a clean checkout of `8611f3c` with an empty build folder
(11 minutes), then the whole `signoff run signoff/rxd_1200.toml --record`
with nothing else on the machine: **SIGNOFF PASS**, 28 checks passed, in
113 minutes. It wrote the 1,200 MHz rows of `runs/signoff.csv`, committed
as `1aad4ef`. R51 is `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of `1aad4ef` with an empty build folder: **SIGNOFF PASS** with the release bars, 29 checks passed, the record among them, in 113 minutes, then the project's checks, clock figures and views. Its final
DEF and netlist have the same content as R49's. R52 began 12 further DRC
draws on R51's GDS; four finished, all clean, and eight were not made
(Status). R50 is a trial of the flow with one tree
option restored, judged at the ECO and not signed off (Status). The
commits after `1aad4ef` change documents, records, the pending list,
`make` targets that only read a build, and the configuration that
`make early` reads, which named a file that release 1.3 had renamed and
failed CI's flow step; none changes the layout. The test command,
`make ci`, then passed all three of its steps on a clean checkout of
`d92300f` with an empty build folder and an empty `HOME` (24 minutes).

## Targets and results

The table sets release 1.2 beside release 1.3. Each figure names its run:
a testbench run, a flow run recorded in `runs/`, or a whole sign-off run.
The run column names the sign-off check or make target. Timing and power
figures rest on the SRAMs' typical-only Liberty and are estimates. The
1.2 figures are at 1,100 MHz, those of 1.3 at 1,200 MHz.

| Target | Limit | 1.2 (base R36, release R39) | 1.3 (R49, R51) | Run |
|---|---|---|---|---|
| `core_clk` at SS | 1,100 MHz (1.2); 1,200 MHz (1.3) | 1,100 MHz (0.909 ns) | 1,200 MHz (0.833 ns) | `slack` |
| Header to result latency | 12 cycles | 12 cycles | 12 cycles | `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | 1,667 | `bench` (`test=workload`) |
| Synthesized cells | about 80,000, N nearest | 90,496 (base); 90,981 for the patched RTL | 91,922 | `size` |
| Setup WNS, all modes and corners, extracted | >= 0 | +67.0 ps | +51.0 ps (func, SS, SRAM read data to a syndrome register); shift +591.7 ps | `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +1.5 ps (FF) | +1.0 ps (FF, `upd_data[22]`); SS +8.4 ps, TT +4.7 ps | `slack` |
| Hold cells, all stages | at most 3,500 | 859: 20 placement, 39 tree, 75 global route, 725 ECO | 1,924: 22 placement, 155 tree, 160 global route, 1,587 ECO; 56 scan inputs, 334 D pins, 1,533 macro pins, 1 mixed | `make hold-cells` |
| Cell area | at most 17,900 um2 (1.2); at most 18,600 um2 (1.3) | 17,723.8 um2, 107,142 cells | 17,770.3 um2, 107,608 cells (+46.5 um2, +0.3%) | `placement` |
| Area by kind | shown (1.3) | tree 375.0, hold 64.7, port buffers 74.9, repair 1,004.8, spares 81.1, logic 16,123.3 um2 (the base rebuilt, R49 record) | tree 303.1, hold 142.9, port buffers 74.9, repair 957.8, spares 81.1, logic 16,210.4 um2 | `make area-by-kind` |
| Power on the workload, TT | at most 240 mW (1.3) | 217.4 mW: internal 116.2, switching 6.5, leakage 4.7; clock 8.6, sequential 11.8, combinational 2.0, macros 195.0 | 227.6 mW: internal 126.1, switching 6.9, leakage 4.7; clock 8.4, sequential 12.9, combinational 2.1, macros 204.2 | `power`, `make power-by-kind` |
| Die area, core aspect | at most 93,850 um2; 1.59 to 1.61 | 93,849 um2; 1.600 | the same | `goals` |
| SLVT share of cells | at most 25% | 12.4% (13,279 cells) | 14.3% (15,431 cells) | `make checks` |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | `routing` |
| DRC | clean | clean in the 195 windows of R39 and R40; 719 of 975 judged over 24 draws (R41) | clean in the 195 windows of R49 and R51; 454 of 975 judged over 5 draws, all clean, 92 of them over the macro bands; 8 of the 12 further draws not made (R52) | `drc`, R52 |
| LVS | clean | clean: metal and vias traced to every pin, no device extracted (the kit has no LVS deck) | clean, the same way | `lvs` |
| Slew, capacitance, fanout; clocks; constraints audit | Liberty and SDC limits; 60 ps clock slew, port registers near the mean; nothing unconstrained | pass (clock slew 31.5 ps at TT; port registers within 13.4 ps) | pass (worst slew 0.254 ns at a clock gate's test enable, SS; clock slew 35.0 ps at TT; port registers within 9.4 ps) | `electrical`, `clocks`, `sdc`, `constrained`, `exceptions` |
| Static IR drop per rail | 2% | VDD 1.77% (12.4 mV), VSS 1.41% (9.9 mV) | VDD 1.73% (12.1 mV), VSS 1.51% (10.6 mV) | `ir` |
| Global-route overflow | zero | 0 tracks on every layer M2 to M7 | 0 tracks on every layer M2 to M7; usage 21.8 to 38.3% | flow figures |
| Routed ECO | a small scripted stage | hold repair, 725 cells | hold repair, 1,587 cells, one round on sign-off's extraction | flow figures |
| Hold ends under the ECO's 2 ps margin at sign-off | none, or listed | 5 SRAM write-data ends at +1.5 ps | 7 at FF, +1.0 to +1.8 ps: 2 `upd_data` inputs, 5 SRAM write-data pins, listed in R49 | `slack`, `scripts/hold_ends.py` |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 47.7% of 10,533 nets (open) | 49.7% of 10,146 nets (open) | `make correlation` |
| Post-global-route WNS against sign-off | within 25 ps | 15.5 ps apart (+51.9, +67.4 ps) | 15.7 ps apart (+35.3, +51.0 ps) | `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none | none | `make check-margins` |
| Four-state run, scan shift through 16 chains | pass | pass, 24,003 flops | pass, 24,004 flops in 16 chains; four-state pass | `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | 99.8%, 99.0% | `coverage` |
| Netlist against RTL | equal | equal; `make equiv` and `make equiv-release` EQUIVALENT | `equiv` 23,992 of 23,992 registers; `rtl` rests 109 of 76,473 points on random cycles; `make equiv` EQUIVALENT (R51) | `equiv`, `rtl`, `make equiv` |
| Uncorrectable-error alarm | bench: set from each store, clear, set over clear, reset, bit 0 untouched | pass, by the metal patch | pass in the RTL: bench 16 of 16, gate-level 24 of 24 | `bench`, `gatesim` |
| Spare cells | a group within 30 um of every logic cell; the same cells per group; the flop on an ungated `core_clk` leaf, in a chain, D tied | 83 groups of 10 cells, 81.1 um2; worst 24.3 um, 95th percentile 20.1 um; ring flops within 16.7 um | 83 groups of 10 cells, 81.1 um2; worst 24.3 um, 95th percentile 20.0 um, median 13.0 um; ring flops within 16.5 um; each of the 83 spare flops clocked by a tree buffer with no clock gate, D on its group's tie net (read from R51's DEF), and shifting in the chains (24,004 flops = 23,921 registers + 83) | `make spares` |
| Port buffers at their pins; views against sign-off | within 5 ps at every port but the two resets | 10.6 ps apart at `upd_data[49]`, whose buffer a repair had moved 90 um in | not met: within 5 ps but the two resets and six inputs (up to 12.5 ps at `hdr1_data[51]`); 36 inputs drive a repair buffer 3.5 to 146 um from their pin (R51) | `make compare-views` |
| Protocol models | no error | no error | unchanged | `make model` |

## Status

The sign-off command says SIGNOFF PASS on the 1,200 MHz layout, with
`--record` (R49) and with `--release` (R51). Release 1.3 is not signed
off in full: its port buffers do not all stand at their pins, so the views
differ from sign-off at six inputs, the DRC draws fall short of their
count, and the project's own wire-delay check fails, as in every release
since 1.0. Every other target of the 1,200 MHz grade is met.

Closed: the specification, interface and Murphi models; the RTL at full
size with N = 3 and release 1.2's alarm in `ECC_ALARM` bit 1; the locked
testbench with its reference model; the constraints of both modes at
833 ps; and the flow from synthesis through detailed routing, ECO and GDS
with scan, clock gates and 83 spare groups. One RTL change served the
speed: `cpl_ready` selects the completion beat at its registers, not at a
clock gate's enable (design review, section 7, G1). Three flow settings
changed at their cause: each port's net to its buffer is kept from
repair (which did not keep every buffer; Open), the layer values are fitted to sign-off's extraction with no scale, and every hold
round times sign-off's extraction (flow notes, section 3.4). The speed
cost 46.5 um2 of cells (+0.3%) and 10.2 mW (+4.7%), 9.2 mW of it in the
SRAMs' power at the faster clock; the hold cells rose from 859 to 1,924
and SLVT from 12.4% to 14.3% (R49, section 7).

Open, none of them an item of the sign-off command:

- Estimated wire delay within 15% of extracted reaches 49.7% of the 10,146
  routed nets over 50 um, against 90%. Three attempts on R10 (R21 to R23)
  found the cause: the router moves about 31% of those nets' wire to
  another layer of the same direction, and per-layer values cannot follow
  the extracted coupling. Fitting the layer values to sign-off's
  extraction (R45) did not change that. The row stands in
  `signoff/pending`.
- The sign-off command's DRC judges 195 of the die's 975 windows in each
  run. Twelve further draws were asked for on the
  release GDS; four finished (seeds 24 to 27, about 90 minutes each), all
  clean, and with R51's own draw they judged 454 windows (R52). The other
  eight were stopped or never started, since they could not end before
  the release was handed in. The 521 windows not judged are listed by row
  in R52, most of them in the macro bands. The command does draw windows
  over the macro bands: 92 of the 504 windows with half or more of their
  area over an SRAM on this layout, and 287 of them in release 1.2's 24
  draws (R41, R52).
- The tree builder builds no lead for the SRAM clock pins in this layout:
  the hook that gave its latency option was removed with the option that
  copied clock gates (`8611f3c`), so `flow/rxd/clock.tcl` plans a 40 ps
  lead that the tree does not build, and the ECO mends the SRAM inputs'
  hold with 1,533 cells. A trial with the option restored alone (R50) ended
  the ECO at +51.1 ps setup and +2.1 ps hold with 811 hold cells (218 at
  macro pins), 17,806.5 um2 and 15.3% SLVT; it was not signed off, and
  release 1.3 keeps the signed-off flow.
- Seven hold ends lie under the ECO's 2 ps margin at sign-off, at +1.0 to
  +1.8 ps at FF: two `upd_data` inputs and five SRAM write-data pins. The
  ECO read every end at +2.08 ps or more on the same extraction, so the
  gap is between the two timers (R49, section 5).
- The `rtl` check rests the 109 `stage6_tc_syndrome` registers of the
  three pipes on 20,000 random cycles. `make equiv` proves the final
  netlist equal to the RTL at every output and macro input with `scan_en`
  at 0, its registers free, which covers those registers through what they
  drive.
- Mutant survivor 8 stays: it changes the result only at a syndrome that no
  port can produce, in a field that the interface leaves open. The bench
  is locked for this release, so no test was added.
- The views differ from sign-off at the two reset inputs, whose bound the
  views cannot carry (R24); the integration notes, section 4, give it.
- Ports kept at their pins is not met. The flow keeps each port's net to
  its buffer from repair (R45), but the placement stage's timing repair
  replaced the buffer cell of 36 input ports by a repair buffer 3.5 to
  146 um from the pin. The views then differ from sign-off by 5.2 to
  12.5 ps at six of them: `hdr1_data[51]`, `upd_data[22]`, `upd_data[65]`,
  `upd_data[71]`, `upd_data[75]` and `cpl_ready` (R51, section 4). The
  integration notes, section 10, give a top the 12 ps to take off their
  hold. The next layout must keep the buffer cell as well; the row stands
  in `signoff/pending`.

The README's figures come from R49 (on `8611f3c`) and R51 (on `1aad4ef`),
whose layouts have the same content, and from the runs each row names; the
1.2 figures come from its own records.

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
| `make` | the layout of release 1.3 (`final`) |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, under `build/flow/`; `final` writes DEF, netlist, SPEF, SDC, GDS and the picture |
| `make signoff` | every stage from scratch, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release`; R49 and R51 ran them one at a time), then the project's checks, the clock figures and the views |
| `make worst-paths SIGNOFF_TIMING=DIR` | the ten worst setup paths by group at SS and the five worst hold ends at FF, on a sign-off run's layout and extraction |
| `make area-by-kind` | cell area by kind and by unit; `AREA_BASE=LABEL=DEF` sets another layout beside it |
| `make spares`, `spares-bad` | the spare groups' reach from every logic cell, and the reach that it must fail; `SPARE_LIST=doc/spare_groups.rst SPARE_RUN=RNN` writes the list of groups for integration |
| `make views`, `compare-views` | the hand-off views (GDS, LEF, netlist, and at SS and FF the Liberty view, SPEF and each mode's SDC), and their port timing against a sign-off run |
| `make checks` | four-state run after reset, scan shift, SLVT count, each with its bad case |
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
