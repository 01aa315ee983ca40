# ============================================================================
# wire_rc.tcl   Wire estimates of the top, with the supply mesh layers
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report once the mesh has straps there. The values are those
# of the extraction rules.

source [file join [file dirname [info script]] .. common wire_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
