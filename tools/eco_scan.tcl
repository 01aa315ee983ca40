# ============================================================================
# eco_scan.tcl   Slew round on the scan_en and scan_mode trees
# ============================================================================
# Sourced after the ECO round of eco_route.tcl. Both modes hold scan_en and
# scan_mode by case analysis, and a net under case analysis carries no slew,
# so that round leaves their trees as they are. Two rounds with both free
# repair their slew, with 15% of each limit in hand unless the level's own
# options set a margin; hold stays as the round before left it.
set scan_design_args $design_args
if { [lsearch -exact $scan_design_args -slew_margin] < 0 } {
  lappend scan_design_args -slew_margin 15
}

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_routed_timing \
    -rounds       2 \
    -skip_hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -design_args  $scan_design_args \
    -extract_args [list -ext_model_file $::env(ECO_RC_RULES)]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::report "Router markers after the scan_en round: [finish_route]"
