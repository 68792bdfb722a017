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
Release 1.2 adds an uncorrectable-error alarm to the register map, made in
metal alone from spare cells that its base layout holds.

![Routed rxd block](doc/rxd_layout.png)

The picture shows the routed layout of release 1.2 (run R39), with the cell
density in colour: the macro bands north and south, their pin edges facing
the channels and their read data facing the spine, and the logic in the
spine between them. `make release` writes it.

## Releases

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.2 | release `d33f7d1` (tag `v1.2`), base `ebf3aec` (tag `v1.2-base`) | base R36 (`--record`); patch R37; release R39 (`--record`), R40 (`--release`), first run R38 stopped; DRC draws R41; port-buffer study R42 | the uncorrectable-error alarm in `ECC_ALARM` bit 1, made by a metal-only patch on a base that holds 83 spare cell groups |
| 1.1 | `a67f240` (tag `v1.1`) | R33 (`--record`), R34 (`--release`) | area recovery: scan chains stitched again by leaf after the tree, hold mended once in the ECO, read data of both macro bands turned to the spine, estimates held to sign-off's extraction |
| 1.0 | `c101d5b` (tag `v1.0`) | R29 (`--record`), R30 (`--release`) | the first layout with SIGNOFF PASS |

`make` builds both layouts of release 1.2 from committed files. The stages
up to `final` build the base, whose inputs are those of its own commit
`ebf3aec`, and its final DEF is the same byte for byte in a build of
`ebf3aec` (R36) and of `d33f7d1` (R39). `make release` then applies the patch
file `eco/uncorrected_alarm.eco` to the routed base: it breaks and makes
connections on spare cells, routes the changed nets again and moves no
cell. The RTL and testbench of the release are the base's with
`eco/uncorrected_alarm.patch` applied to a copy. The flow notes, section
1.1, give the details. Releases 1.0 and 1.1 stay buildable from their own
commits with `make signoff`.

R36 is `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
`ebf3aec`: its whole sign-off run said **SIGNOFF PASS**, 28 checks passed,
in 81 minutes. R39 is `make signoff-release SIGNOFF_FLAGS=--record` on a
clean checkout of `d33f7d1`, which rebuilds the base and the release from
scratch and signs off the release with its own configuration,
`signoff/rxd_1v2.toml`: **SIGNOFF PASS**, 29 checks passed, in
66 minutes, and it wrote the release's rows of `runs/signoff.csv`.
R40 is the `--release` run on R39's build: **SIGNOFF PASS**, 30 checks
passed, the record included. A first sign-off of the release, R38 on
`c5ed723`, was stopped when its gate-level runs failed the set-over-clear
case from every random start: the testbench sent its racing writes in too
wide a phase window, which `d33f7d1` narrows.
The commits after `d33f7d1` change documents, records, the pending list,
`runs/signoff.csv`, the DRC window count and the order of the four-state
runs in `make signoff-release` (R39, section 2), and add `make port-study`
with its patch file and configuration (R42), which changes neither layout.
The test command, `make ci`, passed all four of its steps on clean
checkouts of `d33f7d1` (23 minutes) and of `85c298e` (16 minutes), each
with an empty build folder and an empty `HOME`.

`make signoff` and `make signoff-release` run the project's own checks after
the command, and their recipes end with status 1 when one of them fails, as
the wire-delay check does (Status). make then exits with status 2. The
views comparison prints each port that differs by more than 5 ps as a DIFF
line and fails only when it cannot compare.

## Targets and results

The table compares the specification's targets and those of releases 1.1
and 1.2 with the measured figures of 1.1, of the 1.2 base and of release
1.2. Each figure names its run: a testbench run, a flow run recorded in
`runs/`, or a whole sign-off run. The run column names the sign-off check
or make target. Figures of 1.0 stand in its records (R29, R30). Timing and
power figures rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | 1.1 (R33) | 1.2 base (R36) | 1.2 release (R39) | Run |
|---|---|---|---|---|---|
| Header to result latency | 12 cycles | 12 cycles | 12 cycles | 12 cycles | `bench` (`test=workload`) |
| Accepted headers per 1,000 cycles, N = 3 | at least 0.99 x (2000 - 1000/N) = 1,650 | 1,667 | 1,667 | 1,667 | `bench` (`test=workload`) |
| Synthesized cells | about 80,000, N nearest | 90,496 | 90,496 | 90,981 for the changed RTL, which the proofs compare against; the layout keeps the base's cells | `size` |
| Spare cells (release 1.2) | a group within 30 um of every logic cell; flop, NAND2, NOR2, inverters, buffer, delay cell | none | 83 groups of 10 cells, 81.1 um2; worst 24.3 um, 95th percentile 20.1 um; ring flops within 16.7 um | the same; 12 cells of 4 groups used | `make spares`, R36 |
| Metal only (release 1.2) | every base cell kept in master, place and orientation; base layers equal by XOR; nets and wires alone changed | -- | -- | pass: 0 of 322,369 components differ, 17 base layers equal by XOR; 23 nets changed, wire added on M2 to M7 18.5, 65.2, 47.1, 121.2, 98.3 and 44.9 um; `frozen`: 0 cells added, removed, resized or moved; fails on a moved cell, a changed master and a moved GDS instance | `make metal-only`, `frozen`, R37 |
| Patch (release 1.2) | a readable file of connections, applied by a scripted stage | -- | -- | 53 edits in `eco/uncorrected_alarm.eco`, 11 nets created, 23 nets routed again, no router violation | R37 |
| Setup WNS, all modes and corners, extracted | >= 0 | +46.7 ps | +67.4 ps | +67.0 ps | `slack` |
| Hold WNS, all modes and corners, extracted | >= 0 | +1.8 ps (FF) | +1.5 ps (FF, an SRAM write-data pin) | +1.5 ps (FF) | `slack` |
| Hold cells, all stages | at most 3,500 | 761 | 859: 20 placement, 39 tree, 75 global route, 725 ECO; 124 scan inputs, 455 D pins, 277 macro pins, 3 mixed | 859, the base's | `make hold-cells` |
| Cell area | at most 17,900 um2 | 17,512.2 um2, 106,381 cells | 17,723.8 um2, 107,142 cells | 17,723.8 um2, 107,142 cells | `placement` |
| Die area, core aspect | at most 93,850 um2; 1.59 to 1.61 | 93,849 um2; 1.600 | the same | the same | `goals` |
| SLVT share of cells | at most 25% | 8.6% | 12.4% (13,279 cells) | 12.4% | `make slvt` |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | `routing` |
| DRC | clean | clean in 195 of 975 windows; 438 judged over four draws | clean in the 195 windows drawn | clean in the 195 windows of R39 and R40; 719 of 975 windows judged over 24 draws, all clean (R41) | `drc`, R41 |
| LVS | clean | clean: metal and vias traced to every pin, no device extracted (the kit has no LVS deck) | clean, the same way | clean, the same way | `lvs` |
| Slew, capacitance, fanout; clocks; constraints audit | Liberty and SDC limits; 60 ps clock slew, port registers near the mean; nothing unconstrained | pass | pass | pass (worst scan-enable slew 0.259 ns at SS; clock slew 31.5 ps at TT; port registers within 13.4 ps) | `electrical`, `clocks`, `sdc`, `constrained`, `exceptions` |
| Static IR drop per rail | 2% | VDD 1.72%, VSS 1.20% | VDD 1.77% (12.4 mV), VSS 1.41% (9.9 mV) | VDD 1.77% (12.4 mV), VSS 1.41% (9.9 mV) | `ir` |
| Power on the workload, TT | recorded | 216.7 mW: internal 115.7, switching 6.4, leakage 4.6; clock 8.2, sequential 11.5, combinational 1.9, macros 195.0 | 217.4 mW: internal 116.2, switching 6.5, leakage 4.7; clock 8.6, sequential 11.8, combinational 2.0, macros 195.0 | 217.4 mW, parts as the base's | `power` |
| Global-route overflow | zero | 0 and 0 tracks | 0 and 0 tracks, every layer M2 to M7 | the base's; the patch's global route reports none | flow figures |
| Routed ECO | a small scripted patch | hold repair, 650 cells | hold repair, 725 cells | the metal-only patch, no cell added | flow figures, R37 |
| Estimated wire delay within 15% of extracted, nets over 50 um | 90% of nets | 48.6% of 10,738 nets (open) | 47.7% of 10,533 nets (open) | the base's route: 47.7% of 10,533 nets (open) | `make correlation` |
| Post-global-route WNS against sign-off | within 25 ps | 16.0 ps apart | 15.5 ps apart (+51.9, +67.4 ps) | 15.1 ps apart (+51.9, +67.0 ps) | `make correlation` |
| Endpoints met after the tree and failing at sign-off | none | none | none | none | `make check-margins` |
| Four-state run, scan shift through 16 chains | pass | pass, 23,920 flops | pass, 24,003 flops | pass, 24,003 flops with the alarm's spare flop in its chain; four-state on the release's RTL | `make checks` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% | 99.8%, 99.0% | 99.8%, 99.0%, the alarm's lines and branches included | `coverage` |
| Netlist against RTL | equal | equal; `rtl` rests 109 points on random cycles | equal, the same note; `make equiv` EQUIVALENT | `equiv` 23,992 of 23,992 registers against the changed RTL's synthesis; `rtl` the same note as 1.1; `make equiv-release` EQUIVALENT, with the spare flop named as the register | `equiv`, `rtl`, `make equiv`, `make equiv-release` |
| Uncorrectable-error alarm (release 1.2) | bench: set from each store, clear, set over clear, reset, bit 0 untouched | -- | -- | pass in all 12 runs and on both netlists from four starts; set-over-clear found at the same delay on 24 of 24 seeds | `bench`, `gatesim` |
| Views against sign-off | every port | within 4.7 ps but the two resets | within 5 ps but the two resets and `upd_data[49]` (10.6 ps) | as the base's (10.6 ps at `upd_data[49]`); within 5 ps but the two resets with a spare buffer at that pin, a study not applied (R42) | `make compare-views`, `make port-study` |
| Protocol models | no error | no error | unchanged | unchanged | `make model` |

## Status

The sign-off command says SIGNOFF PASS on the base layout (R36) and
on the layout of release 1.2 (R39, R40). The block is not
signed off all the same, because the project's own wire-delay check, which
`make signoff` and `make signoff-release` run after the command, misses its
target, and the views differ from sign-off at one data port besides the two
resets. Both stand in the pending list.

Closed: the specification, interface and Murphi models; the RTL at full
size with N = 3, with the alarm of release 1.2 as a patch; the testbench
with its reference model; the constraints of both modes; and the flow from
synthesis through detailed routing, ECO and GDS at 0.909 ns with scan and
clock gates. The clock is a designed trunk from the pin up the
message-context channel to the spine, with every SRAM clock pin built
40 ps ahead of the registers. The power grid carries three 2 um M8 and M9
straps of each rail in every 50 um bump pitch and M7 pairs at 5.4 um.

Release 1.2 meets every target but one. The views differ from sign-off at
one more port, `upd_data[49]`, than in 1.1 (R39). A study gives that port
the buffer of a spare group in five patch lines, and the views then agree
within 5 ps at every port but the two resets (R42). The study is not
applied to the signed-off release. The DRC draws have judged 719 of the
975 windows of the release layout in 24 draws, all clean, which ends them
(R41). The base holds 83 groups of ten spare cells, fixed on a 38 um
lattice before any logic is placed, which puts every logic cell within
24.3 um of a group (R36). The alarm takes 12
cells of four groups and 23 changed nets, and the release differs from the
base in nets and wires alone, which `make metal-only` shows from both DEFs
and both GDS files (R37, R39). The integration notes give the register
change, and the spare groups with their places and cells stand in
`doc/spare_groups.rst`, which `make spare-list` writes.

Open, none of them an item of the sign-off command:

- Estimated wire delay within 15% of extracted reaches 47.7% of the 10,533
  routed nets over 50 um of the base (R36, R39), against 90%. Three
  attempts on R10 (R21 to R23) found the cause: the router moves 31% of
  those nets' wire to another layer of the same direction, and per-layer C
  cannot follow the extracted coupling. The row stands in `signoff/pending`
  as the project's own.
- The hand-off views differ from sign-off by more than 5 ps at the two
  reset inputs, whose bound the views cannot carry (R24), and, from the
  base of 1.2 on, at `upd_data[49]`, by 8.2 to 10.6 ps in input setup and
  hold. The global-route stage's repair replaced that port's input buffer
  by one 90 um inside the core, so the port drives 90 um of M5 and M4,
  whose delay the views and sign-off model apart (R39). The buffer of
  spare group 068 at the pin, in five patch lines on the release, brings
  the views within 5 ps there, with the port's sign-off slack at +130.0 ps
  setup (SS) and +36.3 ps hold (FF) (R42, `make port-study`). It is not
  applied to release 1.2, whose signed-off GDS the DRC draws judged, and
  stays for the next metal change. The row stands in `signoff/pending`,
  and the integration notes, section 10, give a top the margin to keep.
- The sign-off command's DRC judges a sample of the die's windows on this
  kit, 195 of 975 in each run. On the release layout R39 and 23 more
  draws (R41) have judged 719 windows, all clean, and the draws stopped at
  24. The other 256, most of them over the macro bands, are not judged,
  and R41 lists them by row.
- Five SRAM write-data ends sit under the ECO's hold margin of 2 ps at
  sign-off, at +1.5 ps (R36, R39). The ECO's first round reads them on
  sign-off's extraction above 2 ps; its second round times the layout
  tool's extraction, which reads up to 6.1 ps more hold at macro pins, and
  so guards less than its margin says (flow notes, section 3.3).
- The layer values are fitted to the layout tool's extraction, which reads
  6.0% more capacitance than sign-off's by its model. A refit to
  sign-off's extraction is given in the flow notes, section 3.3; the frozen
  base keeps the setup file's values and their scale of 0.90.
- The `rtl` check rests the 109 `stage6_tc_syndrome` registers of the three
  pipes on 20,000 random cycles. `make equiv` and `make equiv-release`
  prove the final netlists equal to their RTL at every output and macro
  input with `scan_en` at 0, their registers free, which covers those
  registers through what they drive.
- Most of the hold cells pad input-port registers: a port's minimum delay
  counts from the clock's mean arrival with the early derate, and the
  register's clock comes with the late one (R31).
- Mutant survivor 8 stays: it changes the result only at a syndrome that no
  port can produce, in a field that the interface leaves open.

## Use

The sign-off command `signoff` is required; only its SIGNOFF PASS signs the
block off. The synthesis, layout, simulation and equivalence tools behind the
make targets, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout with its
Python module and the Debian package `rumur` (for `make model` only) are
needed as well.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through the ECO with early sign-off, the floorplan check, the equivalence proof and the spare groups' reach, the project's own checks, then the release: its bench, patch, metal-only check and equivalence proof |
| `make` | both layouts: the base (`final`) and release 1.2 (`release`) |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow of the base, stage by stage, under `build/flow/`; `final` writes DEF, netlist, SPEF, SDC, GDS and the picture |
| `make release`, `release-source`, `release-synth` | the release layout from the final base by the patch, under `build/flow/release/`; the patched RTL and testbench under `build/release_src/`, and its synthesis |
| `make metal-only`, `metal-only-bad`, `equiv-release` | the release against the base by DEF and GDS, the three changes that check must fail on, and the proof of the release netlist against the changed RTL |
| `make port-study` | the study of R42: release 1.2 with a spare buffer at the pin of `upd_data[49]`, the sign-off command's timing checks on it, its views and their comparison; it builds no release |
| `make spares`, `spares-bad`, `spare-list` | the spare groups' reach from every logic cell, the reach that it must fail, and the list of groups for integration |
| `make views`, `compare-views` | the hand-off views (GDS, LEF, netlist, and at SS and FF the Liberty view, SPEF and each mode's SDC), and their port timing against a sign-off run; `FINAL_DIR` picks the layout |
| `make checks` | four-state run after reset, scan shift, SLVT count, each with its bad case |
| `make equiv`, `hold-cells`, `correlation`, `check-margins`, `check-feeds`, `check-floorplan`, `clock-figures` | the equivalence proof of the final netlist, the hold-cell count, and the flow's own checks and figures |
| `make signoff` | the base: every stage from scratch, the whole `signoff` run (`SIGNOFF_FLAGS=--record` or `--release`, one at a time: the command refuses the two together), then the project's checks, the clock figures and the views |
| `make signoff-release` | the same for release 1.2 with its own configuration, with the metal-only check and the release's proof |

Every stage reruns only when the content of its inputs changes, and runs on
8 threads, so a rerun repeats exactly.

## Contents

| Path | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes with the spare group list, flow notes |
| `rtl/` | the RTL of the base, one module per file, and the macros' own models |
| `tb/` | the testbench and the reference model of the base |
| `eco/` | release 1.2: the RTL and testbench patch, the metal-only patch file and the register map of its proof |
| `formal/` | the Murphi models |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library (`lib/`) and this block's setup, floorplan (with its power grid), clock and ECO files (`rxd/`) |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks and counts |
| `signoff/` | the sign-off configurations of the base and of release 1.2, their shared settings, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must fail on |
