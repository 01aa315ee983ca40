# ============================================================================
# keep_route.tcl   Routed database written even where routing stays open
# ============================================================================
# Runs after detailed routing (POST_DETAIL_ROUTE_TCL). Where the router
# ends with violations or open nets, the flow stops before it writes the
# routed database. The database is written here first, so that fill, the
# final report, the GDS and the sign-off run show every miss of that route.

if { ![design_is_routed] } {
  utl::warn FLW 930 "Detailed routing left open nets; the routed database is kept for sign-off"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
