# ============================================================================
# config.mk   Layout settings of the top, torpoint_gre
# ============================================================================

export DESIGN_NAME      = torpoint_gre
export DESIGN_NICKNAME  = torpoint_gre
export PLATFORM         = asap7

TOP_FLOW_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT   := $(abspath $(TOP_FLOW_DIR)/../..)
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/gre_pkg.sv \
                          $(filter-out $(PROJECT_ROOT)/rtl/gre_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/torpoint_gre.sdc
export GRE_SDC          = $(SDC_FILE)

# Partition abstract from the partition flow
GRE_PORT_VIEWS         ?= $(PROJECT_ROOT)/build/gre_port/abstract
SRAMS                   = fakeram_256x128 fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS  = $(foreach m,$(SRAMS),$(ASAP7_DIR)/lef/$(m).lef) $(GRE_PORT_VIEWS)/gre_port.lef
SRAM_LIBS               = $(foreach m,$(SRAMS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(GRE_PORT_VIEWS)/gre_port_slow.lib

# The partition's layout joins the GDS. The kit's SRAMs have no layout and
# stay empty cells there.
GRE_PORT_GDS           ?= $(PROJECT_ROOT)/build/gre_port/final/gre_port.gds
export ADDITIONAL_GDS   = $(GRE_PORT_GDS)
export GDS_ALLOW_EMPTY  = fakeram.*

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(GRE_PORT_VIEWS)/gre_port_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(GRE_PORT_VIEWS)/gre_port_fast.lib

# The platform's bars on small cells, but for the hold buffers HB1 to HB4,
# and DFFHQx4, which has no scan twin. Scan flops and clock gates are in
# use, so they stay free. The MAC inputs need about 75 ps of hold delay at
# the fast corner in the north channel's few rows (section 7.3 of the
# specification), which two or three HB4xp67 give.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                                 AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_TAPCELL_TCL    = $(TOP_FLOW_DIR)/row_taps.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/post_pdn.tcl

# Keep-outs: rows are cut 1.08 um round every macro. macros.tcl places every
# macro, and the stock macro placer's halos would soft-block whole slice
# channels, so it gets none.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 0 0

# ------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PLACE_DENSITY       = 0.55
# A site of padding on each side of every cell, in global and detailed
# placement. In run r23 the band's groups packed at the target in its upper
# two thirds and the tree, hold and slew buffers took them to 85 to 90%,
# where the detailed router left its violations; with the padding, global
# routing overflowed 265 tracks against 12,001 without it (runs r25, r26).
# A target of 0.40 instead spread the cells and doubled the overflow (r24).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# The regions set where each unit goes. The placer's routability mode read
# the band's beat buses as 30 to 90 times its target, swelled the band's
# cells and no longer converged; its timing mode weighted nets by a slack of
# -10 ns before any repair. Both are off, and congestion is judged at the
# global route.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
# Chains are stitched on the final global placement: stitched on the first
# one (without pins), their hops stretched across the die once the cells
# moved, and repair strung buffers along them.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL      = $(TOP_FLOW_DIR)/repair_room.tcl

# With the hold buffers free, the smallest buffer would be HB1xp67
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx2_ASAP7_75t_R

export NUM_CORES           = 4

# Wire values, clock nets on M5
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl
export FASTROUTE_TCL         = $(TOP_FLOW_DIR)/global_route.tcl

# Global route with 50 rounds against congestion, with each net weighted
# by its slack: without the weights the cross-die wires ran two to four
# times their span round the band (r32, 114 um of route for 41 um between
# repeaters) and setup missed by 319 ps once routed; with them r33 missed
# by 294 ps before the ECO round and overflowed 34 tracks (42 without).
# The flow's repair at global route is left out: with both setup and hold
# repaired there, the routes overflowed 732 tracks and detailed routing
# left 60 to 83 markers (r34, r35). The ECO round after detailed routing
# (tools/top_layout.mk) takes up the routed wires' slack, and keep_route.tcl
# writes the routed database where the route stays open.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -critical_nets_percentage 10 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The SRAMs' clock pins leave the clock net while the tree is built
# (clock_tree.tcl) and each gets a buffer of its own after it, fed from the
# net above its nearest ungated leaf buffer (post_cts.tcl), so that they are
# clocked with the registers that feed them and not on a macro tree of
# their own. The partitions stay on the tree, which balances
# them by the latency that their timing view gives.
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL         = $(TOP_FLOW_DIR)/clock_tree.tcl

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, ahead of repair
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

include $(PROJECT_ROOT)/tools/top_layout.mk
