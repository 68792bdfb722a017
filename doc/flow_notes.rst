.. ----------------------------------------------------------------------------
.. flow_notes.rst : starting a block from the flow library
.. ----------------------------------------------------------------------------

=======================
Ljutomer-RXD Flow Notes
=======================

1 Flow library
==============

The layout flow is a Tcl library in ``flow/lib/`` and four files of the block
in ``flow/rxd/``: setup, floorplan, clock and ECO. make takes the block from
``BLOCK`` (``rxd`` by default), so ``make BLOCK=name route`` reads
``flow/name/``. The scripts use OpenROAD's commands and run from the
repository root. Tools of the build flow, section 2, names the tool behind
each target.

Each layout stage loads the previous stage's database and reads the
functional constraints (``constraints/func.sdc``), the wire values and the
barred cells. It times the slow and fast corners together, so repair sees
setup at SS and hold at FF. It writes its database, a DEF and
``reports/figures.txt`` (WNS, TNS, hold WNS, cells, areas, utilisation and
SLVT share) into ``build/flow/STAGE/``. A stage reruns when the hash of its
inputs, ``PIPES``, ``THREADS`` or the tool versions changes. Note that a
target run with another ``THREADS`` therefore rebuilds the layout.

The table gives, for each stage, the block's files that it reads and what it
writes besides its database, DEF and figures.

=========  =======================  ================================================  ==============================================================
Target     Library script           Reads from the block                              Also writes
=========  =======================  ================================================  ==============================================================
synth      script in ``tools/``     setup: top, PIPES, Liberty, barred and tie cells  netlist, stage hints, register record, reports
floorplan  floorplan.tcl, scan.tcl  floorplan.tcl, and setup: taps, scan twins,       ``bump_feeds.toml``, scan flops swapped in, spare groups placed
           spares.tcl               spare cells and their lattice
place      place.tcl, scan.tcl      setup: density, wire length, tie cells, chains    scan chains, stitched by location
cts        cts.tcl, scan.tcl        clock.tcl, setup: margins, scan-enable margin     chains stitched again by leaf, ``skew.rpt``, endpoint slack
grt        grt.tcl                  setup: layer adjustments, margins                 congestion before and after repair
route      route.tcl                setup: layers, fill cells                         netlist, SPEF, ``drc.rpt``, supply, unrouted and marker counts
eco        eco.tcl, extract.tcl     eco.tcl, setup: ECO margins, hold cells           sign-off's extraction of the route
final      final.tcl                setup: fill and physical cells                    DEF, netlist, SDC, SPEF, antennas, GDS, picture
=========  =======================  ================================================  ==============================================================

1.1 One layout
--------------

The stages up to final build the one layout of the 1,200 MHz grade, which
holds the spare cell groups. Release 1.2's function, once a patch on a
frozen base, is in the RTL. Releases 1.0, 1.1 and 1.2 are built from their
own commits; the README says how.

No block other than ``rxd`` has been built with the library, so ``make``
with another ``BLOCK`` has not been run.

2 Block files
=============

2.1 Setup
---------

``setup.tcl`` is read by every stage, by the synthesis script, extraction,
views and pictures, and by plain ``tclsh`` in the equivalence target, the
margin check and the SLVT count, so it must hold plain Tcl. The table lists
what the library and the project's scripts read from it. The make files
take ``macro_names`` from it too, for the RTL file list, the GDS merge, the
macro models of the checks and the equivalence black boxes. The margins
follow in section 3.

====================================  ====================================================  ===========================================
Name                                  Meaning                                               rxd
====================================  ====================================================  ===========================================
block                                 top module, equal to ``BLOCK``                        rxd
kit_dir                               platform folder (RC settings, extraction rules)       ``$FLOW_HOME/platforms/asap7``
threads pipes                         from ``THREADS`` and ``PIPES``                        8, and 3 from the RTL
tech_lef cell_lefs macro_lefs         LEF files of every session                            1x LEFs of LVT, RVT, SLVT, two SRAMs
macro_names                           macro masters                                         fakeram_256x128, fakeram_256x64
slow_libs fast_libs synth_libs        Liberty of each corner and of synthesis, macros last  SS and FF of the layout Vts, SS of LVT, RVT
kit_libs layout_vts                   proc giving a corner's Liberty, and the layout's Vts  LVT RVT SLVT
vt_tags kit_cells                     Vt to cell suffix, cell to LEF class                  LVT L RVT R SLVT SL
synth_dont_use layout_dont_use        cells barred in synthesis and in repair               sub-unit drives, flops without a scan twin
physical_only fill_cells              cells left out of netlists, cells that fill rows      taps and fill, FILLER and DECAP
tie_cells                             high cell, its pin, low cell, its pin                 TIEHIx1 H TIELOx1 L, RVT
site tap_cell tap_distance            row site, tap and end cap, tap spacing in um          asap7sc7p5t, TAPCELL_ASAP7_75t_R, 25
scan_twins scan_masters               plain flop to scan flop, scan flop masters            DFFHQNx1 to x3 become SDFHx1 to x3
scan_enable scan_inputs scan_outputs  enable port, bases of the chain buses                 scan_en, scan_in, scan_out
scan_domains                          clock port to chain numbers                           core_clk 0 to 14, ring_clk 15
synchroniser_heads                    name pattern of a synchroniser's first flop           ``*_sync.first_stage*``
hold_cells hold_barred                ECO hold cell; buffers barred in its hold repair      BUFx2, RVT; every other buffer
signal_layers clock_layers            lowest and highest routing layer                      M2 M7, M4 M7
route_layer_adjustments               share of tracks left to the detailed router           0.25 on M2 to M4, 0.15 on M5, 0.10 above
layer_rc                              R (kohm/um) and C (fF/um) of M2 to M7                 fitted to sign-off's extraction of R44
signal_wire_rc clock_wire_rc          R and C per um for placement estimates                the same fit
max_wire_length_um place_density      longest unbuffered wire, placement density            100, 0.50
place_route_target                    routing demand at which placement swells cells        0.85 (R32)
====================================  ====================================================  ===========================================

2.2 Floorplan
-------------

``floorplan.tcl`` runs on the linked netlist. It draws the outline and
tracks, fixes every macro and pin, and defines the supply connections and
the power grid. The library then inserts taps, builds the grid, writes the
feed points and swaps in the scan flops. The table lists what it takes from
the file.

=====================  ======================================================  ===========================================
Name                   Meaning                                                 rxd
=====================  ======================================================  ===========================================
macro_halo             tap halo around each macro, um                          1.0
grid definitions       ``define_pdn_grid`` with its stripes and connections    core grid on M1, M2, M5 to M9, macros on M5
write_bump_feeds FILE  proc that writes sign-off's supply feed points as TOML  M9 points under 16 um bumps, 50 um apart
=====================  ======================================================  ===========================================

Sign-off reads the feed points from the block's own configuration, so they
are copied there from ``build/flow/floorplan/bump_feeds.toml`` whenever the
outline or the bump straps change. Stale points failed the drop check in run
R09; ``make check-feeds`` now compares the two and fails on any difference.

2.3 Clock
---------

``clock.tcl`` runs in the clock-tree stage on the placed database, before the
tree, and may change the database. The stage sets each pin latency, builds
the tree and removes the latencies. It then propagates the clocks and reads
the constraints again, so that port budgets count from the tree's mean
arrival. The table lists what the file must leave.

===================  =====================================================  ============================
Name                 Meaning                                                rxd
===================  =====================================================  ============================
clock_buffers        buffers of the tree                                    BUFx4, BUFx8 and BUFx12, LVT
clock_root_buffer    buffer at the root                                     BUFx12_ASAP7_75t_L
clock_max_skew_ps    skew bound of the tree builder                         30
clock_pin_latencies  pairs of pin list and latency in ps, or an empty list  SRAM clock pins, -40
===================  =====================================================  ============================

The layout tool builds pin latencies as skew only with an option that a hook
adds, as Tools of the build flow, section 3, describes.

2.4 ECO
-------

``eco.tcl`` runs on the routed database, timed on sign-off's extraction of
it, and calls the procedure below once for each round. A round locks the
placed cells and runs its commands. It then legalises the new cells,
reroutes every net whose pins changed or moved, fills and extracts.

==================  ======================================  ==============================
Name                Meaning                                 rxd
==================  ======================================  ==============================
eco_round COMMANDS  one round of changes, with its reroute  setup and hold repair, then hold repair again while an end lies under the margin, up to three rounds
==================  ======================================  ==============================

3 Margins and wire values
=========================

3.1 Stage margins
-----------------

Each margin in the setup file covers what timing loses from its stage to the
next and to sign-off, and its comment names the run and figures behind it.
For a new block they are refitted in a loop:

1. Build the final stage with the margins of ``rxd``, and time it at sign-off
   (``signoff run signoff/NAME.toml --only slack --out build/signoff_timing``).
2. Read setup and hold WNS from each stage's figures and from its reports
   before repair, and sign-off's setup at SS and hold at FF.
3. Set each margin to the loss from its stage onwards, with a few ps in hand,
   and write the figures into its comment.
4. Rebuild, then run ``make check-margins`` and ``make correlation`` against
   the new sign-off folder.

The margin check judges the functional mode alone, the only one that the
tree stage times. The table gives the margins of ``rxd`` and their basis.

===========================  ====  ========================================================================
Margin                       rxd   Basis
===========================  ====  ========================================================================
place_setup_margin_ps        20    the tree took worst setup from +44.5 to -23.4 ps before repair (R08)
cts_setup_margin_ps          15    global route read 26 ps below the tree (R08)
cts_hold_margin_ps           8     no repair after the tree; ends with this much are held to sign-off
route_setup_margin_ps        5     the detailed route lost 2.9 ps (R08)
scan_enable_slew_margin_pct  20    0.467 ns at sign-off where placement estimated under 0.32 ns (R09)
eco_setup_margin_ps          5     the route read -1.8 ps on a path that global route had at +32.4 ps (R11)
eco_hold_margin_ps           2     timers differ by up to 0.7 ps on sign-off's extraction (R33, round 1)
===========================  ====  ========================================================================

3.2 Wire values
---------------

Placement and global route estimate wires from ``layer_rc`` and from one R
and C per um for signal and clock nets. Vias and M1 keep the kit's values, and
the fitted via values of ``rxd`` lay within 1.5% of them (R22). The layer
values are fitted to the extraction of a routed layout of the block itself:

1. ``scripts/fit_rc.tcl``, run in the layout tool with ``ROUTED`` and
   ``STAGE_DIR``, writes each net's routed length on M1 to M7, its vias on
   V1 to V6 and its extracted R and C to ``nets.tsv``.
2. ``python3 scripts/fit_rc.py nets.tsv --values wire_values.tcl`` fits R per
   layer and per cut together, and C per layer, by least squares on the
   relative error over nets of 50 um and more. It prints the setup file's
   lines and fails on fewer than 120 nets or a negative value.
3. ``make correlation WIRE_VALUES=wire_values.tcl`` tries them. They apply
   after the global route, because the router weighs layers by resistance.
4. The printed lines go into the setup file with the run named, and the flow
   is built again, because new values change the global route.

After a sign-off timing run, ``make correlation`` judges the items in the
table below, on estimates made on the route stage's own guides.

==========  =======================================================================  =========================
Item        Passes when                                                              rxd, route of R10
==========  =======================================================================  =========================
wire_delay  estimated wire delay within 15% of extracted for 90% of nets over 50 um  41.3% of 9,308 nets (R22)
guides      no net over 50 um routed on other guides than those estimated on         0 nets (R21)
wns         global-route WNS within 25 ps of sign-off                                12.0 ps apart (R21)
==========  =======================================================================  =========================

On ``rxd`` the resistance fitted exactly, with fit over extracted at 1.000
from P10 to P90. Capacitance depends on the neighbours, so only 52.2% of
nets had their C within 15%, and a fit on the next layout (R11) moved C by
up to 16% on one layer. The detailed router also laid 31.4% of the wire of
these nets on another layer of the same direction (R23). No set of layer
values met the wire-delay goal, which stands open with its best figure.
Up to release 1.2 both the fit and the check extracted in the layout
tool, whose capacitance ran 7.5% above sign-off's extraction on the R10
layout (R24), and every estimate scaled the layer values' C by 0.90 (R32).
From R45 on the values are fitted to sign-off's extraction in one step,
and no scale stands on them (section 3.4).

3.3 Two extractions
-------------------

``flow/lib/extract.tcl`` extracts in OpenROAD exactly as sign-off's
parasitics check does. On the R33 final layout its SPEF equals sign-off's
byte for byte apart from the date line. The route, ECO and final stages
and ``scripts/fit_rc.tcl`` use the layout tool's own extractor, which reads
the same rules file with an engine of its own, so the layer values were
fitted to that extractor and not to sign-off's. On the 10,869 nets of 50 um
and more of the R33 final layout, the layout tool reads a median 6.0% more
capacitance than sign-off (P10 0.994, P90 1.113) and 1.0% less resistance,
and keeps less of it as coupling (59.7 pF coupled and 86.4 pF to ground,
against 76.0 pF and 62.7 pF).

No option of the extractor closes the gap. A coupling threshold, the
coupling model, a context depth of 8, LEF resistances and the older engine
versions leave the median at 1.060 to 1.061, and a context depth of 2 at
1.049. The gap lies in the two extraction models. It was split by
extracting the R33 layout in both with one kind of shape taken out at a
time, in the order of the table below. The parts depend on that order, and
the wire-end part is an estimate from a pattern of short wires, on which the
layout tool adds 0.5 to 4.1 aF at each wire end.

.. table:: Layout tool's capacitance over sign-off's, R33 final layout, nets of 50 um and more

   ========================================  =========  ======  ==========
   Layout                                    All nets   Median  Part (sum)
   ========================================  =========  ======  ==========
   As routed                                 +5.25%     1.060   --
   Power grid shapes taken out               +3.64%     1.043   1.6 points
   and standard cells taken out              +2.86%     1.036   0.8 points
   and vias taken out                        +1.84%     1.027   1.0 points
   and wire ends taken out (estimate)        +1.5%      1.023   0.3 points
   ========================================  =========  ======  ==========

The last 1.5 points lie on bare wires and depend on the layer: 5.4% more on
M3, 2.3% and 2.9% more on M4 and M5, and 1.8% and 2.8% less on M6 and M7.
M2 alone could not be compared, since OpenROAD's extractor stopped on it.

A fit to sign-off's extraction in one step, ``fit_rc.tcl`` reading the SPEF
that ``extract.tcl`` wrote of the R33 route, gives the C values below, with
R within 0.1% of the setup file's. On the R33 global route the median of
estimated over sign-off's C on nets over 50 um is then 1.035 with no scale,
against 1.108 for the setup file's values with no scale and 0.997 with the
scale of 0.90. The refit would take 7 of the 11 points, and the other 3.5
lie in the estimate's own pin and via loads (R32). The base of release 1.2
kept the setup file's values and the scale, since its layout was frozen;
the 1,200 MHz layout takes the refit (section 3.4).

.. table:: Layer C fitted to each extraction, fF/um

   =====  ===================  ====================  =====================
   Layer  Setup file (R10,     Refit to sign-off's   Refit to layout tool
          layout tool)         extraction (R33)      (R33)
   =====  ===================  ====================  =====================
   M2     0.2606               0.2181                0.2612
   M3     0.1585               0.1327                0.1495
   M4     0.1950               0.1914                0.2026
   M5     0.1662               0.1438                0.1583
   M6     0.1619               0.1588                0.1634
   M7     0.1426               0.1583                0.1532
   =====  ===================  ====================  =====================

Up to release 1.2 the hold ECO's first round timed the route on the SPEF
of ``extract.tcl``, so its 2 ps margin covered only the difference of the
two timers, at most 0.7 ps over the 1,223 ends within 10 ps of their hold
on R33, and its second round timed the layout tool's extraction, which read
up to 6.1 ps more hold than sign-off at macro pins. From R45 on every round
times the SPEF of ``extract.tcl`` (section 3.4). ``scripts/hold_ends.py``
lists the ends under a margin at sign-off.

3.4 Settings of the 1,200 MHz layout
------------------------------------

Three settings of release 1.2 were changed at their cause for the
1,200 MHz layout (R45). The layer values and the hold rounds hold in R54;
the port buffers do not all hold:

- Port buffers. Placement inserts a buffer at every data port. The net
  between a port and its own buffer is kept from every later repair
  (``keep_port_buffers`` in ``flow/lib/common.tcl``), so that no repair
  puts another buffer ahead of it. In the 1.2 base a global-route repair
  had replaced ``upd_data[49]``'s buffer by one 90 um inside the core,
  whose wire the views and sign-off model apart (design review, E8, E9).
  In R54 all 645 outputs and 380 of the 412 inputs keep their buffer,
  but the placement stage's timing repair replaced the buffer cell of 32
  inputs by a repair buffer 10 to 149 um from the pin: keeping the net
  does not keep its buffer. The cell must be kept too, which the flow does
  not yet do.
- Layer values. ``make fit-rc`` extracts the detailed route with
  ``flow/lib/extract.tcl`` as sign-off does and fits each layer's R and C
  by least squares against every net's routed length on each layer and its
  vias (``scripts/fit_rc.tcl``, ``scripts/fit_rc.py``). The values in the
  setup file are that fit of R44's route, with no scale; the placement
  values are the extracted totals over routed length of the same route.
- Hold rounds. After each ECO round the layout is extracted as sign-off
  does, and a further round runs while an end lies under the 2 ps margin,
  up to three rounds in all.

4 Make targets
==============

The block gets the targets below, each of which takes ``BLOCK``.

===============  ======================================================================================================
Target           Does
===============  ======================================================================================================
synth to final   the stages of section 1 in order: synth, floorplan, place, cts, grt, route, eco, final
views            abstract LEF, netlist and GDS, and at SS and FF the timing view, SPEF and each mode's SDC
equiv            proves the final netlist equal to the RTL, with the macros compared at their pins
hold-cells       hold cells by stage and by the end class that each pads
correlation      wire delay and global-route WNS against extraction and sign-off (section 3.2)
check-margins    endpoints that met their margin after the tree and fail at sign-off (section 3.1)
clock-figures    insertion delay and skew of each clock at SS and FF on the final layout
compare-views    port timing of the views against sign-off
early            sign-off's early run on the placed DEF
check-feeds      the sign-off configuration's feed points against those that the floorplan writes
check-floorplan  outline, utilisation, macro channels and keep-outs, pin sides, layers and chains
image            a picture of any stage's DEF, named by ``IMAGE_DEF``
checks           four-state run after reset, scan shift and SLVT share, each with its bad case
ci               bench, coverage and mutants, the flow through the ECO with its checks and equivalence, then the checks
signoff          every stage from scratch, the whole sign-off run, then the project's checks and the views
spares           the spare groups' reach from every logic cell, and with ``SPARE_LIST`` their list; spares-bad must fail it
worst-paths      the ten worst setup paths by group at SS and the five worst hold ends at FF, on a sign-off run's layout and extraction
area-by-kind     cell area by kind (logic, repair, port buffers, hold cells, clock tree, spares) and by unit, beside another layout with ``AREA_BASE``
fit-rc           the layer values fitted to sign-off's extraction of the detailed route (section 3.4)
===============  ======================================================================================================

5 What belongs to rxd
=====================

The floorplan and clocks of ``rxd`` are planned in the Ljutomer-RXD
Specification, sections 5 to 7. The table lists what its four files hold for
``rxd`` alone, which the next block replaces.

===============  =========  =======================================================================================
Item             File       rxd
===============  =========  =======================================================================================
Macro query      floorplan  macros found by instance name (g_pipe, g_tc, g_srq, u_msg.g_mc), stopping on any other
Outline          floorplan  63% and 1.6:1 with 10.4% cell growth (R05), core height an odd multiple of 1.08 um
Macro bands      floorplan  facing pairs in two bands, read data to the spine, the south band reversed for odd N
Spine row        floorplan  SRQ macros that the bands cannot hold, at N = 5 and 6
Edge pins        floorplan  interfaces by edge, M4 and M6 west and east, M5 and M7 north and south
Ring pin window  floorplan  ring, clock, reset and enable pins 0.432 um apart at the south message-context channel
Scan pins        floorplan  each core chain's input and output under the west and east half of its slice (R11)
Power grid       floorplan  M5 straps of the two rails alternating (R14), M7 pairs at 5.4 um, V6 and V8 cut pitches
Upper straps     floorplan  three 2 um M8 and M9 straps a rail in 50 um, clear of the other rail's pads (R25)
Clock trunk      clock      two BUFx12 from the core_clk pin up that channel to mid-spine, where the tree is rooted
SRAM clock lead  clock      SRAM clock pins built 40 ps ahead of the registers (R11); 34.2 ps at SS in R54, none in release 1.3
ECO              eco        one round of setup and then hold repair
Spare cells      setup      ten cells a group on a 38 um lattice, every logic cell within 27 um of a centre
Chains           setup      15 core_clk chains and one ring_clk chain
Measured values  setup      layer adjustments, wire values and margins (section 3)
===============  =========  =======================================================================================

The grid of R25 passed sign-off's drop check on its own layout. Outside the four
files the block also owns its constraints, which every stage reads,
``design.json``, its sign-off configuration and limits in ``signoff/``, the
testbenches of the four-state and scan-shift checks in ``scripts/``, the
targets of ``scripts/check_floorplan.tcl`` and the bad cases in
``tests/cases/``.
