# ============================================================================
# eco_route.tcl   Timing repair on a routed level
# ============================================================================
# Runs after detailed routing (POST_DETAIL_ROUTE_TCL), ahead of fill. Each
# round repairs setup, hold, slew and capacitance on extracted parasitics,
# routes the changed nets again and is undone if it loses.

set_propagated_clock [all_clocks]

# The routed database keeps no cell bars, so they are set again
set_dont_use $::env(DONT_USE_CELLS)

# Three rounds unless the level asks for more (ECO_ROUNDS)
set eco_rounds 3
if { [info exists ::env(ECO_ROUNDS)] } {
  set eco_rounds $::env(ECO_ROUNDS)
}
# Options of its slew and load repair, if the level gives any
set design_args {}
if { [info exists ::env(ECO_DESIGN_ARGS)] } {
  set design_args $::env(ECO_DESIGN_ARGS)
}
# Further options of the round, if the level gives any
set routed_args {}
if { [info exists ::env(ECO_ROUTED_ARGS)] } {
  set routed_args $::env(ECO_ROUTED_ARGS)
}
repair_routed_timing {*}$routed_args \
    -rounds       $eco_rounds \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -design_args  $design_args \
    -extract_args [list -ext_model_file $::env(ECO_RC_RULES)]

# ----------------------------------------------------------------------------
# Routed level
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::report "Router markers after the repair: [finish_route]"
