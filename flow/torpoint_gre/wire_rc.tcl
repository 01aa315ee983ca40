# ============================================================================
# wire_rc.tcl   Wire estimates of the top, with the supply mesh layers
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report once the mesh has straps there. The values are those
# of the extraction rules.
#
# The top's long nets are the beat and request buses, which run on M4 to
# M7. Priced at the platform's mean of all layers (32 ohm/um), repair put a
# BUFx2 every 30 to 45 um along them, and the repeaters held the buses in
# the band on M2 and M4, where the global route overflowed. They are priced
# at M4 (20 ohm/um).

source [file join [file dirname [info script]] .. common wire_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layer M4
