# ============================================================================
# post_pdn.tcl   Pin clearance, SRAM edges and track count after the power grid
# ============================================================================

source [file join [file dirname [info script]] north_pins.tcl]
source [file join [file dirname [info script]] sram_edges.tcl]
source [file join [file dirname [info script]] track_count.tcl]
