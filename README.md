# Ljutomer-RXD

Ljutomer-RXD is the XRC receive dispatcher of an 800G RDMA NIC. It is one
flat ASAP7 block, `rxd`, on `core_clk` at 1.1 GHz (SS, 0.63 V, 100 C) with a
register ring on `ring_clk` at 125 MHz. Two header lanes enter on the west
edge, one header each per cycle. Each header is steered by its target QP to
one of N = 3 context pipes, checked against its XRC target context and SRQ
context, and answered exactly 12 cycles later with a dispatch result on the
east edge or a defer on the west edge. Finished messages leave as two-slot
completion beats on the east edge, and context updates enter on the north
edge. The block holds 34 SRAM macros, every word protected by SEC-DED.

![Routed rxd block](doc/rxd_layout.png)

The picture shows the routed block of run R33, with the cell density in
colour: the macro bands north and south, their pin edges facing the
channels and their read data facing the spine, and the logic in the spine
between them. It is written by `make final`.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.1 | `a67f240` | R33 (`--record`), R34 (`--release`) | area recovery: scan chains stitched again by leaf after the tree, hold mended once in the ECO, read data of both macro bands turned to the spine, estimates held to sign-off's extraction |
| 1.0 | `c101d5b` (tag `v1.0`) | R29 (`--record`), R30 (`--release`) | the first layout with SIGNOFF PASS |

Each release is built by `make signoff` from a clean checkout of its
commit, so 1.0 stays buildable from `c101d5b`. R33 is `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of `a67f240` with an empty
build folder, alone on the machine: 74.4 minutes of wall time, 6.8 of them
for the flow from synthesis to GDS. Its whole sign-off run said **SIGNOFF
PASS**, 28 checks passed, none open, and wrote `runs/signoff.csv`. R34 is
the `--release` run on the same build: **SIGNOFF PASS**, 29 checks passed,
the record included. The commits after `a67f240` change documents,
records, the wording of the pending list and `runs/signoff.csv` only. The
test command, `make ci`, passed all three of its steps on clean checkouts
of `a67f240` (22 minutes) and `5e4c632` (25 minutes), each with an empty
build folder and an empty `HOME`.

`make signoff` runs the project's own checks after the command, and its
recipe ends with status 1 when one of them fails, as the wire-delay check
does (Status). make itself then exits with status 2.

## Targets and results

The table compares the specification's targets and those of release 1.1
with the measured figures of both releases. Each figure names its run: a
testbench run, a flow run recorded in `runs/`, or a whole sign-off run. The
run column names the sign-off check or make target of R29 (1.0) and R33
(1.1) that gave the figure. Timing and power figures rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | 1.0 (R29) | 1.1 (R33) | Run |
|---|---|---|---|---|
| Header to result latency | 12 cycles | 12 cycles | 12 cycles | `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | 1,667 | `bench` (`test=workload`) |
| Synthesized cells | about 80,000, N nearest | 90,496 at N = 3 with clock gates and kept registers; first synthesis 83,719 (N = 2: 73,388, N = 4: 89,129) | 90,496 | `size`, R02 |
| Setup WNS, all modes and corners, extracted | >= 0 | +22.4 ps (func, SS, SRAM read data of pipe 1 to a syndrome register) | +46.7 ps (func, SS, a header register to a bank register of the steering unit) | `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +9.4 ps (FF, a completion entry's register to another's scan input) | +1.8 ps (FF, a write-data register to its SRQ macro) | `slack` |
| Hold cells, all stages | at most 3,500 (release 1.1) | 13,975: 23 placement, 6,298 tree, 7,654 global route; 9,868 scan inputs, 2,038 D pins, 1,286 macro pins, 783 other | 761: 18 placement, 47 tree, 46 global route, 650 ECO; 95 scan inputs, 419 D pins, 246 macro pins, 1 mixed | `make hold-cells` |
| Cell area | at most 17,900 um2 (release 1.1) | 18,605.8 um2, 118,820 cells | 17,512.2 um2, 106,381 cells | `placement` |
| Die area | at most 93,850 um2 | 93,849 um2 (386.208 x 243.0 um) | 93,849 um2 | `goals` |
| Core aspect, west and east short | 1.59 to 1.61 | 1.600 (381.888 x 238.680 um) | 1.600 | `goals` |
| Utilization | 63% | 62.2% placed, 64.0% routed | 62.2% placed, 62.8% routed | flow figures, `placement` |
| SLVT share of cells | at most 25% | 8.2% (9,743 of 118,820 cells) | 8.6% (9,195 of 106,381 cells) | `make slvt` |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | `routing` |
| DRC | clean | no violation in the 195 of 975 windows that the command drew | no violation in the 195 windows drawn; 438 of 975 windows judged over four draws, all clean | `drc`, R35 |
| LVS | clean | clean: metal and vias traced to every pin, no device extracted (the kit has no LVS deck) | clean, the same way | `lvs` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, scan enable included (worst enable pin 0.238 ns at SS, at most 0.32) | no pin over (worst enable pin 0.258 ns at SS) | `electrical` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 5% of the period or 30 ps | 35.4 ps at TT; port registers within 20.0 ps of the mean at SS (at most 45.5 ps) | 30.7 ps; within 12.8 ps | `clocks` |
| Constraints audit | no easier than the specification, nothing unconstrained, every exception reasoned | pass: 14 exceptions, each with its reason, over 103,664 timed endpoints | pass, the same | `sdc`, `constrained`, `exceptions` |
| Static IR drop per rail | 2% | VDD 1.45% (10.1 mV), VSS 1.15% (8.1 mV) | VDD 1.72% (12.0 mV), VSS 1.20% (8.4 mV) | `ir` |
| Power on the workload, TT | recorded | 217.1 mW: internal 116.2, switching 6.3, leakage 4.6; clock 8.6, sequential 11.5, combinational 2.0, macros 195.0 | 216.7 mW: internal 115.7, switching 6.4, leakage 4.6; clock 8.2, sequential 11.5, combinational 1.9, macros 195.0 | `power` |
| Global-route overflow before detailed routing | zero, at the global-route stage after its repair and in the route stage's global route | 4 and 3 tracks (open) | 0 and 0 tracks | flow figures |
| Routed ECO | a small scripted patch | no cell changed | the hold repair, 650 cells in two rounds | flow figures |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 49.1% of 10,105 nets (open), after three attempts | 48.6% of 10,738 nets (open) | `make correlation`, R21 to R23, R32 |
| Post-global-route WNS against sign-off | within 25 ps | 5.5 ps apart (+16.9, +22.4 ps) | 16.0 ps apart (+30.7, +46.7 ps) | `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none, in all six tables | none, in all six tables | `make check-margins` |
| Four-state run after reset, scan shift through 16 chains | pass | pass (2,309 core and 260 ring cycles; 16 chains, 23,920 flops) | pass, the same | `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | 99.8%, 99.0% | `coverage` |
| Netlist against RTL | equal | equal; `rtl` rests 109 of 76,399 compare points on 20,000 random cycles | equal, the same note; `make equiv` proves the final netlist equal at every output and macro input | `equiv`, `rtl`, `make equiv` |
| Views against sign-off | every port | within 2.2 ps but the two resets and the hold of `cpl_ready` at FF (12.1 ps) | within 4.7 ps but the two resets | `make compare-views` |
| Protocol models | no error | no error, 0.37 M and 13.3 M states | no error | `make model` |

## Status

The sign-off command says SIGNOFF PASS on the layout of R33, and its
figures are in `runs/signoff.csv`. Its record is `runs/R33_signoff.rst`,
and that of the release run, which also says SIGNOFF PASS,
`runs/R34_release.rst`. The block is not signed off all the same, because
the project's own wire-delay check, which `make signoff` runs after the
command, misses its target and stays in the pending list.

Closed: the specification, interface and Murphi models; the RTL at full
size, frozen at commit `dfff731` with N = 3; the testbench with its
reference model; the constraints of both modes; and the flow from synthesis
through detailed routing, ECO and GDS at 0.909 ns with scan and clock gates.
The clock is a designed trunk from the pin up the message-context channel to
the spine, with every SRAM clock pin built 40 ps ahead of the registers; its
insertion delay and skew at SS and FF stand in the specification, section
5.2. The power grid carries three 2 um M8 and M9 straps of each rail in
every 50 um bump pitch and M7 pairs at 5.4 um.

Release 1.1 meets its targets. The scan chains are stitched again after the
tree, a leaf at a time, and hold is mended once, in the ECO, on the
extraction that sign-off reads, with the kit's delay cells and only at ends
that miss (R31). Both macro bands turn their read data to the spine, so the
pipes' read multiplexers no longer cross their macro pairs through the die
edge strips, and the placer aims at 85% of routing capacity (R32). The
layer values' capacitance is scaled by 0.90 in every estimate, which holds
global route's WNS within 16.0 ps of sign-off's (R32, R33).

Open, none of them an item of the sign-off command:

- Estimated wire delay within 15% of extracted reaches 48.6% of the 10,738
  routed nets over 50 um (R33), against 90%. Three attempts on R10 (R21 to
  R23) found the cause: the router moves 31% of those nets' wire to another
  layer of the same direction, and per-layer C cannot follow the extracted
  coupling. The capacitance scale of R32 centres the estimates on
  sign-off's extraction and leaves the spread. The row stands in
  `signoff/pending` as the project's own.
- The sign-off command's DRC judges a sample of the die's windows on this
  kit, 195 of 975 in each run. With three more draws (R35), 438 windows of
  the R33 layout have been judged, all clean; the other 537 have not.
- The `rtl` check rests the 109 `stage6_tc_syndrome` registers of the
  three pipes on 20,000 random cycles. `make equiv` proves the final
  netlist equal to the RTL at every output and macro input with `scan_en`
  at 0, its registers free, which covers those registers through what they
  drive and not by their own next state.
- The hand-off views agree with sign-off within 4.7 ps at every port but
  the two reset inputs, whose bound the views cannot carry (R24; the
  integration notes give it).
- Most of the hold cells left pad input-port registers: a port's minimum
  delay counts from the clock's mean arrival with the early derate, and the
  register's clock comes with the late one. The port budgets stay, so these
  stay padded (R31).
- Mutant survivor 8 stays: it changes the result only at a syndrome that no
  port can produce, in a field that the interface leaves open. The `ecc` run
  was extended to correct words on both lanes.

## Use

The sign-off command `signoff` is required; only its SIGNOFF PASS signs the
block off. The synthesis, layout, simulation and equivalence tools behind the
make targets, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout and the
Debian package `rumur` (for `make model` only) are needed as well.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through the ECO with early sign-off, the floorplan check and the equivalence proof, then the project's own checks |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, under `build/flow/`; `final` writes DEF, netlist, SPEF, SDC, GDS and the picture |
| `make views`, `compare-views` | the hand-off views (GDS, LEF, netlist, and at SS and FF the Liberty view, SPEF and each mode's SDC), and their port timing against a sign-off run |
| `make checks` | four-state run after reset, scan shift, SLVT count, each with its bad case |
| `make equiv`, `hold-cells`, `correlation`, `check-margins`, `check-feeds`, `check-floorplan`, `clock-figures` | the equivalence proof of the final netlist, the hold-cell count, and the flow's own checks and figures |
| `make signoff` | every stage from scratch, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release`, one at a time: the command refuses the two together), then the project's checks, the clock figures and the views |

Every stage reruns only when the content of its inputs changes, and runs on
8 threads, so a rerun repeats exactly.

## Contents

| Path | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes, flow notes |
| `rtl/` | the RTL, one module per file, and the macros' own models |
| `tb/` | the testbench and the reference model |
| `formal/` | the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library (`lib/`) and this block's setup, floorplan (with its power grid), clock and ECO files (`rxd/`) |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks and counts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must fail on |
