.. ----------------------------------------------------------------------------
.. runs.rst : table of flow runs of rxd
.. ----------------------------------------------------------------------------

===========
Flow runs
===========

Each run that decided something has a record beside this file, named by
its number. Times are at the slow corner, with 5% OCV, 10% on the SRAM
views and 27 ps of setup uncertainty. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

1 Runs
======

Up to R07 the routed figures were timed without wires, because the
extraction never reached the timer (R08), so they are given in brackets.
From R08 on, every stage times both corners, and hold is the worse one.
A run that reached sign-off gives sign-off's slack, setup at SS and hold
at FF.

The table lists every run by the stage it reached. Overflow is that of
global routing, in tracks, after the global-route stage's repair, and DRC
counts the router's markers. A dash marks a figure that the stage does not
give. From R17 on, the ECO times the layout on sign-off's extraction.
Runs R21 to R24 measured the R10 layout and built no layout of their own. R25
was judged by sign-off's power and drop checks alone, and R30 is the
release run on the build of R29. R28 was stopped after
detailed routing, and its bracketed figures are the route stage's own.
R31 and R32 were series of trials, and their rows give the ECO stage's own
figures of the trial that was kept (C and V1). From R31 on, hold is mended
in the ECO alone. R34 is the release run on the build of R33, and R35 drew
further DRC windows on that build. R36 is the base of release 1.2, with
spare cells, and R37 the metal-only patch of release 1.2 on it, whose row
gives the patch stage's own figures. R38, the first sign-off of release
1.2, was stopped on a testbench fault, and R39 and R40 are its sign-off
runs. R41 drew further DRC windows on the release layout, and R42 timed a
study layout, the release with a spare buffer at one input pin, with the
sign-off command's timing checks alone; its row gives their slack and the
patch stage's router markers.

R43 to R52 belong to the 1,200 MHz grade (release 1.3). R43 timed the 1.2
base's layout at 833 ps with the sign-off command's timing checks alone;
its row gives the one failing endpoint. R44 and R45, first layouts at
1,200 MHz, ran in a session whose builds were lost with its machine, and
their rows give the figures noted then; R45's record is R44's. R47 is the
project's checks on R46's build. R48 built the flow without copied clock
gates; R49 signs off that flow from a clean checkout with ``--record``, R51
is the ``--release`` run on a fresh build of the commit that holds R49's
record, and R52 drew further DRC windows on R51's build. R50 is
a trial of R49's flow with the tree builder's latency option restored,
judged at the ECO and not signed off.

R53 to R55 belong to release 1.4. R53 is two trial layouts of the 1.3
RTL with hold cells of unit drive, without and with the SRAM clock lead,
judged at the ECO; its row gives trial B, which the release took. R54
signs off the layout of release 1.4 from a clean checkout with
``--record``, and R55 is the ``--release`` run on a fresh build of the
commit that holds R54's record. R56 rebuilt that commit on another
machine, with the same layout, and drew further DRC windows on it.

.. table:: Runs of the flow

   ===  ====  ===============  ========  ========  =========  ========  ===  =====  ========
   Run  N     Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area   Record
                                                                             (um2)
   ===  ====  ===============  ========  ========  =========  ========  ===  =====  ========
   R01  --    check only       --        --        --         --        --   --     R01
   R02  2-6   synthesis        est. met  --        --         --        --   --     R02
   R03  4     placement        +57.3     0         +14.1      --        --   16624  R03
   R04  2, 6  floorplan        --        --        --         --        --   --     R04
   R05  4     global route     +34.4     0         +9.3       514       --   17402  R05
   R06  4     detailed route   (+94.9)   0         (-71.4)    324       0    17531  R06
   R07  3     detailed route   (+104.3)  0         (-49.0)    690       0    16448  R07
   R08  3     full sign-off    +32.6     0         +8.8       669       0    18814  R08, R09
   R09  3     sign-off timing  +38.5     0         +8.8       700       0    18854  R09
   R10  3     ECO              +18.8     0         +9.5       --        0    18632  R10
   R11  3     ECO              +31.1     0         +9.8       354       0    18419  R11
   R12  3     detailed route   -63.5     -171.5    +9.8       29        0    18188  R12
   R13  3     sign-off timing  +43.7     0         +2.1       18        0    18188  R13, R17
   R14  3     ECO              +22.5     0         +9.5       26        0    18688  R14
   R15  3     detailed route   -76.9     -175.8    +7.7       19        0    18541  R15
   R16  3     stopped          --        --        --         --        --   --     R15
   R17  3     ECO              +34.5     0         +8.1       30        0    18365  R17
   R18  3     ECO              +45.1     0         +10.4      --        0    18527  R17
   R19  3     ECO              +34.5     0         +8.1       30        0    18365  R19
   R20  3     full sign-off    +36.4     0         +8.1       30        0    18365  R20
   R21  3     correlation      --        --        --         --        --   --     R21
   R22  3     correlation      --        --        --         --        --   --     R22
   R23  3     correlation      --        --        --         --        --   --     R23
   R24  3     views            --        --        --         --        --   --     R24
   R25  3     drop check       +36.2     0         +8.6       17        0    18571  R25
   R26  3     ECO              +17.7     0         +9.8       54        0    19213  R26
   R27  3     ECO              +22.4     0         +9.4       4         0    18606  R27
   R28  3     stopped          (-7.7)    (-7.7)    (+6.8)     5         --   --     R28
   R29  3     full sign-off    +22.4     0         +9.4       4         0    18606  R29
   R30  3     release run      +22.4     0         +9.4       4         0    18606  R30
   R31  3     ECO (trials)     +34.9     0         -0.9       5         0    17482  R31
   R32  3     ECO (trials)     +39.3     0         +2.3       0         0    17512  R32
   R33  3     full sign-off    +46.7     0         +1.8       0         0    17512  R33
   R34  3     release run      +46.7     0         +1.8       0         0    17512  R34
   R35  3     DRC windows      --        --        --         --        --   --     R35
   R36  3     full sign-off    +67.4     0         +1.5       0         0    17724  R36
   R37  3     metal patch      +72.1     0         +2.2       --        0    17724  R37
   R38  3     stopped          +67.0     0         +1.5       0         0    17724  R38
   R39  3     full sign-off    +67.0     0         +1.5       0         0    17724  R39
   R40  3     release run      +67.0     0         +1.5       0         0    17724  R40
   R41  3     DRC windows      --        --        --         --        --   --     R41
   R42  3     timing (study)   +67.0     0         +1.5       --        0    17724  R42
   R43  3     timing (study)   -8.6      -8.6      --         --        0    17724  R43
   R44  3     detailed route   +12.8     --        --         --        --   --     R44
   R45  3     ECO              -22.7     --        --         --        --   --     R44
   R46  3     ECO              +30.4     0         +2.1       0         0    17732  R46
   R47  3     checks           --        --        --         --        --   --     R46
   R48  3     ECO              +51.1     0         +2.1       0         0    17770  R48
   R49  3     full sign-off    +51.0     0         +1.0       0         0    17770  R49
   R50  3     ECO (trial)      +51.1     0         +2.1       --        --   17807  R50
   R51  3     release run      +51.0     0         +1.0       0         0    17770  R51
   R52  3     DRC windows      --        --        --         --        --   --     R52
   R53  3     ECO (trials)     +35.0     0         +2.2       0         0    17750  R53
   R54  3     full sign-off    +29.7     0         +1.1       0         0    18044  R54
   R55  3     release run      +29.7     0         +1.1       0         0    18044  R55
   R56  3     DRC windows      --        --        --         --        --   --     R56
   ===  ====  ===============  ========  ========  =========  ========  ===  =====  ========
