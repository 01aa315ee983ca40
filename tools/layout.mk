# ============================================================================
# layout.mk   Router options and hooks of the partition's layout
# ============================================================================
# Included by flow/gre_port/config.mk. What only the installed router takes
# stands here, so the layout's settings keep to OpenROAD's variables.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder spends skew on data paths unless -max_skew bounds it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list "$(CTS_BUF_LIST)" -max_skew 40

# ----------------------------------------------------------------------------
# ECO round after detailed routing
# ----------------------------------------------------------------------------
# The flow clears the repair margins before routing, so the round takes
# them under names of its own.
export POST_DETAIL_ROUTE_TCL = $(GRE_ROOT)/tools/eco_port.tcl
export ECO_SETUP_MARGIN      = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN       = $(HOLD_SLACK_MARGIN)
export ECO_RC_RULES          = $(RCX_RULES)
