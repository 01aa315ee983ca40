# ============================================================================
# eco_port.tcl   ECO round of the partition on its routed database
# ============================================================================
# Runs after the partition's detailed routing (POST_DETAIL_ROUTE_TCL): the
# round of eco_route.tcl, then the slew round of the scan trees. Sign-off of
# the partition's run r13 found 96 SE pins of the tag table over the 320 ps
# slew limit at SS (up to 387 ps), behind the unbuffered scan_en net.

source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]
