# ----------------------------------------------------------------------------
# route_mend.tcl  -  the router's mending of markers left after routing
# ----------------------------------------------------------------------------
# In the metal-only ECO's scratch session every other net is held, so only
# the ECO's own wiring can move.
puts "Route mend: [finish_route] markers left"
