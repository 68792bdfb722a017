.. ----------------------------------------------------------------------------
.. R46_beat_select.rst : the beat select at the registers (R46, R47)
.. ----------------------------------------------------------------------------

==================================================
R46 The beat select at the registers (R46 and R47)
==================================================

1 Run
=====

R46 is ``make final`` on 8 threads at ``04d9ef6``: the RTL change of
``1d9d4a5`` (the completion beat's clock gate opens whenever the queue
holds a beat, and ``cpl_ready`` selects the new or the held beat at the
registers; design review, section 7, G1), the flow settings of R45, and a
tool hook that lets the tree builder copy clock gates next to their
registers. It ran first in an earlier session and again in this one,
from an empty build folder, with the same figures at every stage, so the
flow repeats on a new machine. R47 is the project's checks and the
equivalence proof on the earlier session's R46 build, which did not
survive the change of machine; only its figures noted then stand.

2 Stage figures
===============

Setup and hold in ps; up to the route stage on the layout tool's
estimate or extraction, in the ECO on sign-off's extraction after its
last round:

.. code-block:: text

   Stage      Setup    Hold    Cells     Area (um2)  SLVT
   floorplan  -61.2    -11.6   92,752    16,216.2     0.00%
   place      +42.2     -6.7   104,363   17,129.4     9.28%
   cts        +27.2    -55.0   106,217   17,649.5     8.50%
   grt        +23.3    -56.6   106,245   17,695.8    10.91%
   route      +18.9    -52.5   106,245   17,695.8    10.91%
   eco        +30.4     +2.1   106,724   17,732.3    10.86%

Synthesis gave 91,956 cells, 23,921 of them registers, and estimated
833 ps missed by 7 ps (worst ``u_cpl.beat_valid`` to ``cpl_data[0]``),
which the layout meets. The ``core_clk`` tree has 1,278 buffers, 1,126 of
them at leaves, in 8 to 11 levels, latency 389.2 to 448.7 ps and skew
59.5 ps. Hold cells: 574 (22 placement, 49 tree, 24 global route, 479
ECO; 56 scan inputs, 434 D pins, 83 macro pins, 1 mixed). The spare
groups' reach passes (worst within 30 um, 95th percentile 20.0 um, median
13.0 um).

3 Checks (R47)
==============

.. code-block:: text

   wire delay within 15% of extracted   49.6% of 10,040 nets over 50 um (at least 90%): fail, as in every layout since R10
   scan shift                           16 chains, 24,004 flops: pass
   SLVT                                 10.9%: pass
   four-state after reset               pass
   equivalence proof (make equiv)       INCONCLUSIVE: 24,099 stores in the netlist against 24,658 in the RTL

The copied clock gates are registers that the RTL does not hold, so the
proof cannot pair every store and stops undecided, which fails target 2.

4 Decision
==========

The beat select closes the path of R43 to R45: ``cpl_ready`` no longer
leads the input group. The copied gates cost the proof; R48 builds the
same RTL without them.
