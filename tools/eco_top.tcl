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

# ----------------------------------------------------------------------------
# scan_en and scan_mode
# ----------------------------------------------------------------------------
# Sign-off found 115 clock-gate SE pins over the 320 ps slew limit at SS on
# r37 (up to 421 ps), and on r44 six pins of scan_mode's tree (up to 374 ps
# behind an INVx2).
source [file join [file dirname [info script]] eco_scan.tcl]

# ----------------------------------------------------------------------------
# Hold at the inputs
# ----------------------------------------------------------------------------
# An input's budget counts from the register nearest the mean clock
# arrival. Timed flat, with the partitions' registers among them, that
# register is another one, and on r38 an input path from cmd_rows[13] missed
# hold by 6.0 ps at FF (+8.6 ps in sign-off). Paths from the inputs get 20
# ps more hold in hand; paths between registers, and the MAC inputs, whose
# hold cells stand in the north channel's few rows, are left as they are.
set launchers [concat [all_registers] [get_ports mac*]]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set launchers [concat $launchers [get_cells [$inst getName]]]
  }
}
set_false_path -hold -from $launchers
repair_routed_timing \
    -rounds       1 \
    -skip_design \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  [expr { $::env(ECO_HOLD_MARGIN) + 20 }] \
    -extract_args [list -ext_model_file $::env(ECO_RC_RULES)]
unset_path_exceptions -hold -from $launchers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::report "Router markers after the input hold round: [finish_route]"

source $::env(TOP_FLOW_DIR)/keep_route.tcl
