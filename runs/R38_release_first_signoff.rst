.. ----------------------------------------------------------------------------
.. R38_release_first_signoff.rst : first sign-off of release 1.2, stopped
.. ----------------------------------------------------------------------------

===============================================
R38 First sign-off of release 1.2, stopped
===============================================

1 Run
=====

``make signoff-release SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``c5ed723`` from 22:34:35. It rebuilt the base and the release from
scratch and started the release's whole sign-off run. The gate-level runs
failed, and the run was stopped at 23:12, during the timing audits, once the
cause was known. The audits therefore end in ERROR, and no record was
written.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1161 s
           fail synth/test=ecc,seed=7: fails from seed1, seed2, ones: BENCH FAIL ecc: register ECC_ALARM after a load of ECC_UNCORRECTED in the cycle of an error reads 2 (00000002), expected 0 (00000000), ...
           fail final/test=ecc,seed=7: fails from seed1, seed2, ones: BENCH FAIL ecc: ...
   SIGNOFF FAIL rxd_1v2 (not signed off): 24 passed; failed: gatesim, clocks, sdc, constrained, exceptions

Every other check that finished passed: among them ``equiv``, ``rtl``,
``frozen`` (no change in base layers, placement, clock tree, ports, pins,
pin order or outline; 23 nets rerouted), ``slack`` (+67.0 ps setup at SS,
+1.5 ps hold at FF), ``drc``, ``lvs``, ``ir`` (1.77%) and ``goals``
(``base_cells_changed`` 0). The bench passed on the RTL, with the 1.1 runs
and the new alarm cases.

2 Cause
=======

Both netlists failed, the release's synthesis and its layout, and from
every start, so the fault lay in the bench and not in the netlist. The
gate-level runs reseed the bench's random numbers. The RTL bench, run with
``test=ecc`` on 12 other seeds (101 to 112), failed the same way on 5 of
them.

The set-over-clear case sends each racing write in a ring cycle whose edge
falls 0.35 to 0.65 ns after a core_clk edge and steps the header by one
core cycle at a time. The request crosses into core_clk some ring cycles
later, and each ring cycle of 8.0 ns moves the phase by 0.728 ns of the
0.909 ns core period. A window of 0.3 ns mapped onto a core_clk edge there,
so the write landed one core cycle apart from one step to the next, the
step in which write and error share a cycle was skipped, and the bench took
the next step, in which the write comes after the error, for that cycle.

3 Fix
=====

The window is now 0.45 to 0.50 ns, which keeps clear of core_clk edges
after any of the first ten ring cycles. With it the case passed on 24 of 24
seeds (101 to 112 and 201 to 212), always finding the shared cycle at a
delay of 24, and the fix stands in the testbench patch of ``d33f7d1``. The
sign-off of release 1.2 was then run again from that commit (R39).
