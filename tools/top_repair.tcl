# ============================================================================
# top_repair.tcl   Repair settings of the top that only laypnr takes
# ============================================================================
# Sourced by flow/torpoint_gre/post_cts.tcl (TOP_REPAIR_TCL) ahead of the
# repair after the tree. Both settings are kept in the database, so the ECO
# round after detailed routing (eco_route.tcl) works under them too.
#
# -keep_port_buffers 1: every port keeps a buffer of its own. In r26 the
# setup repair after the tree took out the port buffers of seven cfg_haddr
# inputs, which the sign-off electrical check asks for at every port. In
# r31 the port buffers were set dont_touch instead, which also barred their
# resizing; the host_ready buffer then left setup at -73.1 ps.
set_opt_config -keep_port_buffers 1

# -noise_cures 0: no buffers against switching neighbours, which no limit of
# the specification asks for. In r26 the ECO round's repair_design counted
# 10,335 nets "into or over blocks that need sharper edges" (RSZ-9972) and
# put 17,317 buffers on routed wires; the router then left 33,379 markers
# and the round was taken back, with setup still at -218.3 ps.
set_signoff_parts -noise_cures 0

# scan_en is held by case analysis in the functional constraints, and the
# flow's repair leaves such nets with all their loads (RSZ-9702). In r33 its
# net reached 361 ps of slew at the merge chains' clock gates at FF, against
# 320 ps. It is buffered here.
estimate_parasitics -placement
repair_design -case_ports
