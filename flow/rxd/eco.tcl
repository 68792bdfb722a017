# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# No change is open. A change is made on the routed database, in this order:
#   read the routed database and the sign-off parasitics of each corner,
#   remove the fillers and start an incremental global route,
#   make the edits (resized or added cells, hold buffers, spares rewired),
#   place the new cells with every old cell locked,
#   destroy the wires of each net whose pins changed or moved,
#   end the incremental global route, detail-route, refill, connect supplies,
#   then write the database and the DEF of the ECO stage.
# Each edit names the sign-off item that asked for it.
