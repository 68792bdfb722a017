.. ----------------------------------------------------------------------------
.. R12_layer_adjustments.rst : layer adjustments and stored guides
.. ----------------------------------------------------------------------------

=============================================
R12 Layer adjustments, wire values and guides
=============================================

1 Cause
=======

R11's global route kept a quarter of every layer's tracks for the detailed
router. Its per-layer table showed that the grid's straps already take 7%
more of M6 and M7 than of the other layers, and that the overflow was on
M4 (270 tracks), M6 (126) and M2 (87). M5 to M7 hold no cell or macro pin.
The wire fit of R22 also gave new layer values.

2 Changes
=========

M2 to M4 keep a quarter, M5 keeps 15% and M6 and M7 keep 10%. Trials of the
global route on R11's tree database read 541 tracks with a quarter on every
layer, 205 with 15% above M4, and 20 with the setting taken. The layer
values of R22 replace those fitted on R09.

The route stage also tried the guides that the global-route stage saved,
in place of a fresh global route, so that the detailed router would follow
the route on which the design was repaired.

3 Result
========

The global route overflowed by 25 tracks before repair and 29 after, all
at single gcell edges in the middle of the spine. Routed on the saved
guides, the design read -63.5 ps of setup on an SRAM read-data wire that
ran on the lower layers, and the ECO found nothing it could mend within its
reach. The saved guides are patched by the incremental repair, not laid
anew, so the route stage goes back to a fresh global route (R13).

.. table:: Stages of R12, flow timing

   ==================  =========  ==============  ==============
   Figure              Tree       Global route    Detailed route
   ==================  =========  ==============  ==============
   WNS (ps)            +37.3      +20.7           -63.5
   Hold WNS (ps)       +8.0       +14.1           +9.8
   Cells               108,301    114,850         114,850
   Overflow (tracks)              29
   ==================  =========  ==============  ==============
