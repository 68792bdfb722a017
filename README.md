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

The picture shows the routed block of run R20, with the cell density in
colour: the macro bands north and south, their pin edges facing the
channels, and the logic in the spine between them. It is written by
`make final`.

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names the run that made it: a testbench run, a flow run recorded
in `runs/`, or the whole sign-off run R20, made by `make signoff` on a clean
checkout of commit `da8451a`. Timing and power figures rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header to result latency | 12 cycles | 12 cycles | R20 `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | R20 `bench` (`test=workload`) |
| Synthesized cells | about 80,000, N nearest | 90,496 at N = 3 with clock gates and kept registers; first synthesis 83,719 (N = 2: 73,388, N = 4: 89,129) | R20 `size`, R02 |
| Setup WNS, all modes and corners, extracted | >= 0 | +36.4 ps (func, SS, SRAM read data of pipe 1) | R20 `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +8.1 ps (func, FF) | R20 `slack` |
| Die area | at most 93,850 um2 | 93,849 um2 (386.208 x 243.0 um) | R20 `goals` |
| Core aspect, west and east short | 1.59 to 1.61 | 1.600 (381.888 x 238.680 um) | R20 `goals` |
| Utilization | 63% | 62.1% placed, 63.7% routed | R19 flow figures |
| SLVT share of cells | at most 25% | 4.1% (4,750 of 116,815 cells) | R20 `make slvt` |
| Signal layers | M1 to M7 | M1 to M7 | R20 `routing` |
| DRC, LVS | clean | clean | R20 `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, scan enable included | R20 `electrical` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 5% of the period or 30 ps | 33.2 ps at TT; port registers within 13.4 ps of the mean at SS (at most 45.5 ps) | R20 `clocks` |
| Constraints audit | no easier than the specification, nothing unconstrained, every exception reasoned | pass: 14 exceptions, each with its reason, over 103,660 timed endpoints | R20 `sdc`, `constrained`, `exceptions` |
| Static IR drop per rail | 2% | VDD 2.40% (open), VSS 1.69% | R20 `ir` |
| Power on the workload, TT | recorded | 215.2 mW, with the SRAMs by their Liberty and the specification's figures | R20 `power` |
| Global-route overflow before detailed routing | zero | 30 tracks after the global-route stage's repair, 10 in the route stage's global route (open) | R19 |
| Routed ECO | a small scripted patch | no cell changed | R19 |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 48.5% of 8,872 nets (open), after three attempts | R20 `make correlation`, R21 to R23 |
| Post-global-route WNS against sign-off | within 25 ps | 15.1 ps apart (global route +21.3 ps, sign-off +36.4 ps) | R20 `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none, in all six tables | R20 `make check-margins` |
| Four-state run after reset, scan shift through 16 chains | pass | pass (2,309 core and 260 ring cycles; 16 chains, 23,920 flops) | R20 `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | R20 `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | R20 `coverage` |
| Routed netlist against RTL | equal | equal | R20 `equiv`, `rtl` |
| Protocol models | no error | no error, 0.37 M and 13.3 M states | `make model` |

## Status

R20 is the whole sign-off run of `make signoff` on a clean checkout of
commit `da8451a`, run alone on the machine: SIGNOFF OPEN, with 27 checks
passed and one open, the static drop on VDD. Its record is
`runs/R20_signoff.rst` and its figures are in `runs/signoff.csv`. The block
is not signed off.

Closed: the specification, interface and Murphi models; the RTL at full
size, frozen at commit `dfff731` with N = 3; the testbench with its
reference model; the constraints of both modes; and the flow from synthesis
through detailed routing, ECO and GDS at 0.909 ns with scan and clock gates.
The clock is a designed trunk from the pin up the message-context channel to
the spine, with every SRAM clock pin built 40 ps ahead of the registers; its
insertion delay and skew at SS and FF stand in the specification, section
5.2. The scan enable, the timing audit, hold and setup at every corner, DRC
and LVS pass in R20. Hold is mended at global route, and the routed ECO,
timed on sign-off's own extraction, changes no cell.

Open:

- Static drop on VDD is 2.40% against 2% (R20), inside the south macro band
  over the stacked 256x64 pairs, where the SRAMs draw through the M5 straps
  over them. A second M8 strap of each rail took VDD from 3.20% and VSS from
  2.19% to 1.69% (R10 to R19). The next change is wider or denser M5 over
  those pairs. It stands in `signoff/pending`.
- Estimated wire delay within 15% of extracted reaches 48.5% of the 8,872
  routed nets over 50 um (R20), against 90%. Three attempts on R10 (R21 to
  R23) found the cause: the router moves 31% of those nets' wire to another
  layer of the same direction, and per-layer C cannot follow the extracted
  coupling. It stands in `signoff/pending` as the project's own row.
- The hand-off views agree with sign-off within 3.1 ps at every port but the
  two reset inputs, whose bound the views cannot carry (R24); the
  integration notes give it.
- Global routing still overflows by 30 tracks after the global-route stage's
  hold repair and by 10 in the route stage's own global route (R19), at the
  foot of the south band under the scan pins of chains 3 and 4 and at single
  edges in the spine. The router leaves no marker, but the flow's rule of
  zero overflow before detailed routing is not met.
- A `--release` run has not been made. Release 1.0 is not marked.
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
| `make equiv`, `correlation`, `check-margins`, `check-floorplan`, `clock-figures` | the equivalence proof and the flow's own checks and figures |
| `make signoff` | every stage from scratch, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release` as needed), then the project's checks, the clock figures and the views |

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
