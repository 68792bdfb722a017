.. ----------------------------------------------------------------------------
.. R33_signoff.rst : whole sign-off run of release 1.1, SIGNOFF PASS
.. ----------------------------------------------------------------------------

=====================================
R33 Whole sign-off run of release 1.1
=====================================

1 Run
=====

A fresh clone of commit ``a67f240`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` alone on the machine, from 17:31:05
to 18:45:28 (74.4 minutes of wall time). The recipe rebuilt every stage
from synthesis to GDS in 6.8 minutes, and the final DEF was equal byte for
byte to that of trial V1 (R32) and of a build of the same commit at 8
threads made before the run. It then ran ``signoff run signoff/rxd.toml
--out build/signoff_full --record``, which wrote ``runs/signoff.csv``, and
``make checks``, ``correlation``, ``check-margins``, ``clock-figures``,
``views`` and ``compare-views``. The recipe ended with status 1, from the
wire-delay item of ``make correlation`` and the two reset inputs of ``make
compare-views`` (sections 6 and 7), and make exited with status 2. The
release run R34 followed on the same build.

2 Verdict
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1696 s
   PASS  routing      5 of 5 items passed, 1739 s
   PASS  power        4 of 4 items passed, 1753 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  clocks       16 of 16 items passed, 3795 s
   PASS  sdc          23 of 23 items passed, 3796 s
   SIGNOFF PASS rxd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The command's notes on three checks state what they
did not do:

.. code-block:: text

   drc   note: the deck ran on 195 of the die's 975 windows; --seed draws others
   lvs   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   rtl   note: not a full proof: 109 of 76399 compare points rest on 20000 random cycles (g_pipe[0].u_pipe.stage6_tc_syndrome[0], ...)

The DRC windows drawn with other seeds are in R35. ``make equiv`` on the
final netlist of the same commit, in the CI run, proved it equal to the RTL
at every output and macro input with ``scan_en`` at 0, its registers free
and not paired one to one, so the 109 registers are covered by what they
drive and not each by its own next state.

3 Timing
========

The table gives the worst slack of each kind in the functional mode, at
the corner where it is worst. The shift mode passed with the same or more.

.. table:: Slack of R33 against R29

   ============  =========  =========  ======  ============================================================
   Check         R29        R33        Corner  Path of R33
   ============  =========  =========  ======  ============================================================
   Setup         +22.4 ps   +46.7 ps   SS      ``u_steer.in0_header[11]`` to ``u_steer.bus0_bank[1]``
   Output setup  +124.5 ps  +128.8 ps  SS      result register to ``res1_data[127]``
   Hold          +9.4 ps    +1.8 ps    FF      pipe 0's ``pin_code[20]`` to its SRQ macro's ``wd_in[20]``
   Output hold   +54.2 ps   +43.5 ps   FF      to ``scan_out[13]``
   ============  =========  =========  ======  ============================================================

Clock-pin slew at TT was 30.7 ps at worst (at most 60). The registers on
port paths sat within 12.8 ps of the mean arrival at SS (at most 45.5),
and no scan-enable pin was over a slew limit (worst 0.258 ns at SS, at most
0.32).

4 Power and drop
================

.. table:: Power on the workload at TT (mW)

   ==============  =======  =======
   Part            R29      R33
   ==============  =======  =======
   Total           217.1    216.7
   Internal        116.2    115.7
   Switching       6.3      6.4
   Leakage         4.6      4.6
   Clock           8.6      8.2
   Sequential      11.5     11.5
   Combinational   2.0      1.9
   Macros          195.0    195.0
   ==============  =======  =======

The static drop was 1.72% on VDD (12.0 mV, at a clock leaf buffer at x 39.3,
y 2.4 um, by the south band's clock pins) and 1.20% on VSS (8.4 mV), against
2%. R29 read 1.45% and 1.15%.

5 Layout
========

.. table:: Stage figures of R33 (flow's own reports)

   ======  ==========  =========  ========  ===========
   Stage   Setup (ps)  Hold (ps)  Cells     Utilisation
   ======  ==========  =========  ========  ===========
   place   +42.0       -6.5       103,444   62.2%
   cts     +34.0       -49.0      105,670   62.7%
   grt     +30.7       -57.4      105,731   62.7%
   route   +39.3       -49.0      105,731   62.7%
   eco     +39.3       +2.3       106,381   62.8%
   ======  ==========  =========  ========  ===========

Hold is mended in the ECO alone (R31), so it stays negative up to the
route. The ECO's first round found 585 ends short of 2 ps, inserted 645
cells and rerouted 1,248 nets; its second round found 5 ends that the
first round's own wires left short, inserted 5 cells and rerouted 12 nets.
The router left no marker.

.. table:: Hold cells of R33 by stage, by end class and by cell (``make hold-cells``)

   ============  =====  ==========  =====  ===================  =====
   Stage         Added  End class   Cells  Cell                 Cells
   ============  =====  ==========  =====  ===================  =====
   Placement     18     Scan input  95     HB1xp67              348
   Clock tree    47     D pin       419    HB2xp67              64
   Global route  46     Macro pin   246    HB3xp67              85
   Route         0      Port        0      HB4xp67              148
   ECO           650    Mixed       1      BUFx2                86
   All           761    All         761    BUFx4                30
   ============  =====  ==========  =====  ===================  =====

The cells of the placement, tree and global-route stages come from the
setup repair, which pads the hold that its own changes would break.

.. table:: Overflow of R33 by layer (tracks)

   ======================  ====  ====  ====  ====  ====  ====  =====
   Global route            M2    M3    M4    M5    M6    M7    Total
   ======================  ====  ====  ====  ====  ====  ====  =====
   Stage, before repair    0     0     0     0     0     0     0
   Stage, after repair     0     0     0     0     0     0     0
   Route stage             0     0     0     0     0     0     0
   ======================  ====  ====  ====  ====  ====  ====  =====

Routed wire was 1,618 mm against R29's 1,553 mm.

6 Project's checks
==================

.. code-block:: text

   PASS four-state: no control output unknown in 2309 core and 260 ring cycles after reset
   PASS scan-shift: 16 chains, 23920 flops, every bit out after its chain's length
   PASS slvt: 9195 of 106381 cells SLVT (8.6%, at most 25%)
   FAIL wire_delay: 48.6% of 10738 nets over 50 um within 15% of extracted (at least 90%); 147 untimed, 0 without an estimate, 0 with changed pins
   PASS guides: 0 nets over 50.0 um routed on other guides than those estimated on
   PASS wns: global route +30.7 ps (build/flow/grt/reports/figures.txt), sign-off +46.7 ps (build/signoff_full/report.json), 16.0 ps apart (at most 25)
   PASS margins: 0 endpoints met their margin after the tree and fail at sign-off, in 6 tables; 0 failing ends in other modes not judged

Each bad case failed as it must. The wire-delay item stays in the pending
list as the project's own row. The clock figures stand in the
specification, section 5.2.

7 Views
=======

``make views`` built GDS, LEF, netlist, and at SS and FF the Liberty view,
SPEF and each mode's SDC. ``make compare-views`` compared the views' port
timing with this run's at SS and FF:

.. code-block:: text

   WORST SS input hold      -4.4 ps at cpl_ready           410 ports compared, 0 timed by the view alone
   WORST SS output setup    -1.0 ps at res1_data[117]      645 ports compared, 0 timed by the view alone
   WORST FF input hold      +4.5 ps at upd_data[31]        410 ports compared, 0 timed by the view alone
   WORST FF output setup    -0.6 ps at cpl_data[55]        645 ports compared, 0 timed by the view alone
   DIFF SS: 2 port figures differ from sign-off by more than 5.0 ps
   DIFF FF: 2 port figures differ from sign-off by more than 5.0 ps

The two differences at each corner are the reset inputs, whose bound
ignores clock latency and which the views cannot carry (R24). Every other
port lies within 4.7 ps. The fast view now gives ``cpl_ready`` 0.5 ps less
hold than sign-off, where R29 had 12.1 ps.

8 Not checked
=============

The DRC windows that this run's draw left out were not judged here (R35
draws more). The shift mode and the typical corner of the views were not
compared.
