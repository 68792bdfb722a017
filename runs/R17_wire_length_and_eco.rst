.. ----------------------------------------------------------------------------
.. R17_wire_length_and_eco.rst : wire length limit, ECO on sign-off RC
.. ----------------------------------------------------------------------------

===================================================
R17 Wire length limit and the ECO on sign-off's RC
===================================================

1 Cause
=======

R15 left a 200 um SRAM read-data wire unbuffered. The sign-off timing of
R13 (``signoff run signoff/rxd.toml --only slack,electrical``) passed in
both modes with setup +43.7 ps and hold +2.1 ps at FF, at the SI pin of a
message-buffer register, where the flow had read +8.6 ps. R24 had found
that the layout tool's extraction gives 7.5% more capacitance than
sign-off's.

2 Changes
=========

No wire over 100 um is left unbuffered at placement (1,646 buffers in
1,482 nets). The global-route hold margin is 16 ps. The ECO stage extracts
the routed layout in OpenROAD as sign-off does, and times and repairs on
that SPEF. A trial at R18 with smaller leaf clusters was reverted, because
the clock-pin slew at TT on R17, read on sign-off's extraction, was 33.2 ps
at worst, against the 75.2 ps that the R10 audit had found.

3 Result
========

.. table:: Stages of R17, flow timing

   ==================  =========  ==============  ==============  =========
   Figure              Tree       Global route    Detailed route  ECO
   ==================  =========  ==============  ==============  =========
   WNS (ps)            +13.6      +21.3           +19.8           +34.5
   Hold WNS (ps)       +8.0       +16.0           +8.8            +8.1
   Cells               108,816    116,815         116,815         116,815
   Overflow (tracks)              6, 30 after     10
                                  repair
   ==================  =========  ==============  ==============  =========

The ECO read +34.5 ps of setup and +8.1 ps of hold on sign-off's
extraction and changed no cell. Global route added 7,932 hold cells to
reach 16 ps, and those cells raised its overflow from 6 to 30 tracks. The
sign-off drop check on R17 stopped before timing (R19).
