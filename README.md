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

The picture shows the routed block of run R29, with the cell density in
colour: the macro bands north and south, their pin edges facing the
channels, and the logic in the spine between them. It is written by
`make final`.

## Release 1.0

Release 1.0 is the layout and every result built from commit `c101d5b`.
R29 is `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that
commit with an empty build folder, alone on the machine: 78.5 minutes of
wall time, 7.3 of them for the flow from synthesis to GDS. Its whole
sign-off run said **SIGNOFF PASS**, 28 checks passed, none open, and wrote
`runs/signoff.csv`. R30 is the `--release` run on the same build: **SIGNOFF
PASS**, 29 checks passed, the record included. The project's wire-delay
check still misses its target, so the block is not signed off (Status).
The commits after `c101d5b` change documents, records and the wording of
the pending list only. The test command, `make ci`, passed all three of its
steps on a clean checkout of `f4dde1f` with an empty build folder and an
empty `HOME`, in 17 minutes.

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names the run that made it: a testbench run, a flow run recorded
in `runs/`, or the whole sign-off run R29, `make signoff` on a clean checkout of
commit `c101d5b`. Timing and power figures rest on the SRAMs' typical-only
Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header to result latency | 12 cycles | 12 cycles | R29 `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | R29 `bench` (`test=workload`) |
| Synthesized cells | about 80,000, N nearest | 90,496 at N = 3 with clock gates and kept registers; first synthesis 83,719 (N = 2: 73,388, N = 4: 89,129) | R29 `size`, R02 |
| Setup WNS, all modes and corners, extracted | >= 0 | +22.4 ps (func, SS, SRAM read data of pipe 1 to a syndrome register) | R29 `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +9.4 ps (FF, one completion entry's register to another's scan input) | R29 `slack` |
| Die area | at most 93,850 um2 | 93,849 um2 (386.208 x 243.0 um) | R29 `goals` |
| Core aspect, west and east short | 1.59 to 1.61 | 1.600 (381.888 x 238.680 um) | R29 `goals` |
| Utilization | 63% | 62.2% placed, 64.0% routed | R29 flow figures, `placement` |
| SLVT share of cells | at most 25% | 8.2% (9,743 of 118,820 cells) | R29 `make slvt` |
| Signal layers | M1 to M7 | M1 to M7 | R29 `routing` |
| DRC, LVS | clean | clean | R29 `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, scan enable included (worst enable pin 0.238 ns at SS, at most 0.32) | R29 `electrical` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 5% of the period or 30 ps | 35.4 ps at TT; port registers within 20.0 ps of the mean at SS (at most 45.5 ps) | R29 `clocks` |
| Constraints audit | no easier than the specification, nothing unconstrained, every exception reasoned | pass: 14 exceptions, each with its reason, over 103,664 timed endpoints | R29 `sdc`, `constrained`, `exceptions` |
| Static IR drop per rail | 2% | VDD 1.45% (10.1 mV), VSS 1.15% (8.1 mV) | R29 `ir` |
| Power on the workload, TT | recorded | 217.1 mW, with the SRAMs by their Liberty and the specification's figures | R29 `power` |
| Global-route overflow before detailed routing | zero | 4 tracks after the global-route stage's repair, 3 in the route stage's global route (open) | R29 flow figures |
| Routed ECO | a small scripted patch | no cell changed | R29 flow figures |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 49.1% of 10,105 nets (open), after three attempts | R29 `make correlation`, R21 to R23 |
| Post-global-route WNS against sign-off | within 25 ps | 5.5 ps apart (global route +16.9 ps, sign-off +22.4 ps) | R29 `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none, in all six tables | R29 `make check-margins` |
| Four-state run after reset, scan shift through 16 chains | pass | pass (2,309 core and 260 ring cycles; 16 chains, 23,920 flops) | R29 `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | R29 `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | R29 `coverage` |
| Routed netlist against RTL | equal | equal | R29 `equiv`, `rtl` |
| Protocol models | no error | no error, 0.37 M and 13.3 M states | `make model` |

## Status

The sign-off command says SIGNOFF PASS on the layout of R29, and its
figures are in `runs/signoff.csv`. Its record is `runs/R29_signoff.rst`,
and that of the release run, which also says SIGNOFF PASS,
`runs/R30_release.rst`. The block is not signed off all the same, because
the project's own wire-delay check, which `make signoff` runs after the
command, misses its target after three attempts and stays in the pending
list. Release 1.0 goes on from this routed database.

Closed: the specification, interface and Murphi models; the RTL at full
size, frozen at commit `dfff731` with N = 3; the testbench with its
reference model; the constraints of both modes; and the flow from synthesis
through detailed routing, ECO and GDS at 0.909 ns with scan and clock gates.
The clock is a designed trunk from the pin up the message-context channel to
the spine, with every SRAM clock pin built 40 ps ahead of the registers; its
insertion delay and skew at SS and FF stand in the specification, section
5.2. The power grid carries three 2 um M8 and M9 straps of each rail in
every 50 um bump pitch and M7 pairs at 5.4 um, which took the VDD drop from
2.40% (R20) to 1.46% (R25) and 1.45% (R29). Hold is mended at global route, and the
routed ECO, timed on sign-off's own extraction, changes no cell.

Open, none of them an item of the sign-off command:

- Estimated wire delay within 15% of extracted reaches 49.1% of the 10,105
  routed nets over 50 um (R29), against 90%. Three attempts on R10 (R21 to
  R23) found the cause: the router moves 31% of those nets' wire to another
  layer of the same direction, and per-layer C cannot follow the extracted
  coupling. It stands in `signoff/pending` as the project's own row. The
  global route's WNS is 5.5 ps from sign-off's (at most 25).
- Global routing overflows by 4 tracks after the global-route stage's hold
  repair and by 3 in the route stage's own global route (R29), down from 30
  and 10 (R19), so the flow's rule of zero overflow before detailed routing
  is not met. What is left lies in the die's south strip at the foot of a
  back-to-back macro pair of pipe 2 (x 135.7 um), where the bank select of
  the pipe's TC macros crosses the pair from one channel to the next, and at
  one spot of the spine (record R29). The router leaves no marker. Scan pins
  at the channel mouths (R26) raised it, and blockages in the edge strips
  (R28) moved it to M6 and cost setup; neither was kept.
- The hand-off views agree with sign-off within 2.2 ps at every port but the
  two reset inputs, whose bound the views cannot carry (R24, the integration
  notes give it), and the hold of `cpl_ready` at FF, where the fast view
  reads 12.1 ps less than sign-off (R29). The port's worst hold path ends at
  a register whose own worst path starts elsewhere, so sign-off's table
  never pairs them; a scratch timing session there reads 1.2 ps less than
  the view, so the difference lies in the comparison (record R29). That
  session read 5.1 ps less than sign-off at another register, which is not
  explained.
- `make signoff` ends with exit status 1 although sign-off passes, since
  two of the project's own checks that it runs fail as listed above: the
  wire-delay figure and the views' three port differences (R29).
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through detailed routing with early sign-off, the floorplan check and the equivalence proof, then the project's own checks |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, under `build/flow/`; `final` writes DEF, netlist, SPEF, SDC, GDS and the picture |
| `make views`, `compare-views` | the hand-off views (GDS, LEF, netlist, and at SS and FF the Liberty view, SPEF and each mode's SDC), and their port timing against a sign-off run |
| `make checks` | four-state run after reset, scan shift, SLVT count, each with its bad case |
| `make equiv`, `correlation`, `check-margins`, `check-feeds`, `check-floorplan`, `clock-figures` | the equivalence proof and the flow's own checks and figures |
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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must fail on |
