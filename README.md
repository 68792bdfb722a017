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

The picture shows the routed block at N = 3, with the cell density in colour:
the macro bands north and south, their pin edges facing the channels, and
the logic in the spine between them. It is written by `make final`.

## Targets and results

The table compares the specification's targets with the measured figures.
Each figure names the run that made it: a testbench run, a flow run recorded
in `runs/`, or the whole sign-off run on the layout of R08. Timing and power
figures rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header to result latency | 12 cycles | 12 cycles | bench `test=workload` |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | bench `test=workload` |
| Synthesized cells | about 80,000, N nearest | 83,719 at N = 3 (N = 2: 73,388, N = 4: 89,129) | R02 |
| Placed setup WNS, slow corner | no worse than -45 ps | +44.5 ps (R09: +40.3 ps) | R08 |
| Setup WNS, all modes and corners, extracted | >= 0 | +32.6 ps (func, SS); R09 +38.5 ps | sign-off, R08 and R09 |
| Hold WNS, all modes and corners, extracted | >= 0 | +8.8 ps (func, FF) | sign-off, R08 |
| Utilization | 63% | 62.1% placed, 64.2% after hold repair | R08 |
| Outline | 1.6:1, west and east short | 381.9 x 238.7 um core | R08 |
| SLVT share of cells | at most 25% | 4.3% | R08, `make slvt` |
| Signal layers | M1 to M7 | M1 to M7 | sign-off `routing` |
| DRC, LVS | clean | clean | sign-off, R08 |
| Slew at scan-enable pins | at most 0.32 ns | 0.47 ns at 45 pins (open) | sign-off timing, R09 |
| Static IR drop per rail | 2% | not judged (open) | sign-off, R08 |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 37.9% (open) | `make correlation`, R09 |
| Post-global-route WNS against sign-off | within 25 ps | 10.1 ps apart | `make correlation`, R09 |
| Endpoints met after the tree and failing at sign-off | none | none | `make check-margins`, R08 and R09 |
| Four-state run after reset, scan shift through 16 chains | pass | pass | `make checks`, R08 netlist |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | `signoff --only coverage` |
| Routed netlist against RTL | equal | equal | `make equiv`, R08 |
| Protocol models | no error | no error, 0.37 M and 13.3 M states | `make model` |

Figures come from the runs named, made on the RTL of commit `dfff731` and
the flow of commit `7533dfa`; the bench, mutant and coverage figures from the
testbench of commit `8dd2dcb`.

## Status

Closed: the specification and interface, the Murphi models of the message
protocol and the pipeline, the whole RTL at full size, the self-checking
testbench with its cycle-level reference model, the constraints of both
modes, and the flow from synthesis through detailed routing, hold ECO and
GDS at 0.909 ns with scan and clock gates. The RTL is frozen at commit
`dfff731`: N = 3, core 381.9 um by 238.7 um (91,149 um2), die
386.2 um by 243.0 um with the 2.16 um pin margin. Any later RTL change needs
a reason from a report, a review or a failing test.

Open, each with its row in `signoff/pending`:

- Scan-enable slew: 45 pins over 0.32 ns, worst 0.47 ns (R09). The enable
  is buffered at placement only.
- Static IR drop: not judged on R08, whose feed points overhung the M9
  strap ends. The feeds are now clipped to the straps (R09), not yet run.
- Timing audit (sdc, constrained, exceptions, clocks): the whole run's audit
  of the routed layout did not end within its time limit. The early run on
  the placed design passes sdc, constrained and exceptions. Skew at the port
  registers is unmeasured.
- Wire-delay correlation: 37.9% of nets over 50 um within 15% against 90%
  required (R09). The spread of estimate against extraction, not its mean,
  misses, so no set of per-layer values meets it.
- The record of sign-off figures (`runs/signoff.csv`) waits for a passing
  run.
- The clock tree is the tree builder's own from the south pin, with the SRAM clock
  pins hung on it afterwards. No trunk along the spine is drawn yet.

The flow settings were refitted after R09. R10 rebuilt the layout with
them, as CI does, and closed at +18.8 ps setup and +9.5 ps hold after its
ECO by the flow's own timing. No sign-off run was made on R10.

The block is not signed off: no whole `signoff` run has passed yet.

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
| `make views` | the abstract LEF and the Liberty view of each corner |
| `make checks` | four-state run after reset, scan shift, SLVT count, each with its bad case |
| `make equiv`, `correlation`, `check-margins`, `check-floorplan` | the equivalence proof and the flow's own checks |
| `make signoff` | every stage from scratch, the whole `signoff` run, then the project's checks |

Every stage reruns only when the content of its inputs changes, and runs on
8 threads, so a rerun repeats exactly.

## Contents

| Path | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file, and the macros' own models |
| `tb/` | the testbench and the reference model |
| `formal/` | the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library (`lib/`) and this block's setup, floorplan, power grid, clock and ECO files (`rxd/`) |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must fail on |
