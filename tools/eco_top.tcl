# ============================================================================
# eco_top.tcl   ECO round of the top on its routed database
# ============================================================================
# Runs after the top's detailed routing (POST_DETAIL_ROUTE_TCL). The round
# of eco_route.tcl repairs setup, hold, slew and capacitance on extracted
# parasitics and routes the changed nets again; its last routing pass also
# takes up the router's remaining markers. Where routing still stays open,
# keep_route.tcl writes the routed database, so that fill, the GDS and the
# sign-off run show every miss of that route.

source [file join [file dirname [info script]] eco_route.tcl]
source $::env(TOP_FLOW_DIR)/keep_route.tcl
