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
# The partition's round (eco_route.tcl) routes the changed nets again to
# completion. The top's detailed routing does not close yet (it ends with
# some thousands of violations in the merge band), and an ECO round would
# route again into them, so the top has none yet.
