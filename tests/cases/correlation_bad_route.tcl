# ----------------------------------------------------------------------------
# correlation_bad_route.tcl : estimate on a global route of less capacity
# ----------------------------------------------------------------------------

# Given as WIRE_VALUES, it routes again with a larger layer adjustment than
# the route stage's, so the estimate no longer lies on the stage's guides.
set_global_routing_layer_adjustment [join $signal_layers -] 0.40
global_route -allow_congestion
