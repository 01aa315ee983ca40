# ============================================================================
# post_pdn.tcl   Pin clearance and track count after the power grid
# ============================================================================

source [file join [file dirname [info script]] north_pins.tcl]
source [file join [file dirname [info script]] track_count.tcl]
