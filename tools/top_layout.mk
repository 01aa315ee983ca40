# ============================================================================
# top_layout.mk   Router options of the top's layout
# ============================================================================
# Included by flow/torpoint_gre/config.mk. What only the installed router
# takes stands here, so the layout's settings keep to OpenROAD's variables.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Unbounded, the tree builder spent 271 ps of skew on the data paths. The
# bound holds the top's registers and the partitions' clock pins, each by
# the latency of its timing view, within 60 ps, which leaves the rest of
# the 100 ps through the hierarchy to the partitions' own trees.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list "$(CTS_BUF_LIST)" -max_skew 60

# ----------------------------------------------------------------------------
# ECO round after detailed routing
# ----------------------------------------------------------------------------
# With the band's cells padded, the router leaves a handful of markers (two
# in r26) and the slack of the routed wires, which the round of
# eco_top.tcl takes up. The flow clears the repair margins before routing,
# so the round takes them under names of its own.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco_top.tcl
# Six rounds, each taking any gain (-all_gains). Without it the round
# judged r33's setup miss (-294.2 ps on the routed wires, long nets that
# went round the band) out of reach and left it; with it the same routed
# database reached -149.4, -30.5 and then +55.4 ps in three rounds, with
# hold +8.1 ps and no router marker.
export ECO_ROUNDS            = 6
export ECO_ROUTED_ARGS       = -all_gains

# The round's own extraction read the routed nets' slew as met where
# sign-off's found 97 pins over the limit at SS (r33): the round keeps 15%
# of each slew limit in hand. scan_en stands under case analysis in the
# functional constraints, so its net is buffered only with -case_ports.
export ECO_DESIGN_ARGS       = -slew_margin 15 -case_ports
export ECO_SETUP_MARGIN      = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN       = $(HOLD_SLACK_MARGIN)
export ECO_RC_RULES          = $(RCX_RULES)
export TOP_FLOW_DIR

# ----------------------------------------------------------------------------
# Repair settings after the tree
# ----------------------------------------------------------------------------
# Port buffers kept and no buffers against crosstalk (top_repair.tcl),
# sourced by flow/torpoint_gre/post_cts.tcl ahead of its repair.
export TOP_REPAIR_TCL = $(PROJECT_ROOT)/tools/top_repair.tcl
