# ============================================================================
# Makefile   Synthesis, layout and hand-off views of Torpoint-GRE
# ============================================================================
# Output goes to build/LEVEL/. port-STAGE and top-STAGE run a stage of the
# layout flow (floorplan, place, cts, ...) for the partition and the top.

BUILD ?= build

.DELETE_ON_ERROR:

include tools/flow.mk
include tools/equivalence.mk
include scripts/checks.mk

PORT_CONFIG = flow/gre_port/config.mk
TOP_CONFIG  = flow/torpoint_gre/config.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PORT_SOURCES = rtl/gre_pkg.sv \
               $(sort $(wildcard rtl/gre_port*.sv)) \
               rtl/gre_async_fifo.sv \
               rtl/gre_sync.sv \
               rtl/gre_reset_sync.sv \
               rtl/gre_clock_gate.sv

TOP_SOURCES  = rtl/gre_pkg.sv \
               $(filter-out rtl/gre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PORT_SDC     = constraints/gre_port.sdc
TOP_SDC      = constraints/torpoint_gre.sdc

PORT_VT      = LVT RVT
TOP_VT       = LVT RVT

SRAM_LIBS    = $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
               $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
               $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth port-synth top-synth

synth: port-synth top-synth

port-synth: $(BUILD)/gre_port/synth/gre_port.v
top-synth:  $(BUILD)/torpoint_gre/synth/torpoint_gre.v

$(eval $(call synthesis,gre_port,$(PORT_SOURCES),$(PORT_SDC),,$(PORT_VT),))
$(eval $(call synthesis,torpoint_gre,$(TOP_SOURCES),$(TOP_SDC),gre_port,$(TOP_VT),$(SRAM_LIBS)))

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
PORT_RESULTS  = $(call flow_results,gre_port)
PORT_PLACED   = $(BUILD)/gre_port/placed/gre_port.def
PORT_ABSTRACT = $(BUILD)/gre_port/abstract

$(eval $(call flow_inputs,gre_port,$(PORT_SDC),$(wildcard flow/gre_port/* flow/common/*) tools/layout.mk tools/eco_port.tcl tools/eco_route.tcl tools/eco_scan.tcl))

.PHONY: port-place port-def port-abstract port-check port-early port-clean

port-place: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(call flow,gre_port,$(PORT_CONFIG),place)

port-def: port-place
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_def.tcl, \
	    STAGE=3_place DEF_FILE=$(abspath $(PORT_PLACED)))

# The abstract is written from the placed partition unless PORT_STAGE names
# a later stage (4_cts, 5_route, 6_final)
PORT_STAGE ?= 3_place

port-abstract:
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_abstract.tcl, \
	    STAGE=$(PORT_STAGE) ABSTRACT_CORNER=slow ABSTRACT_DIR=$(abspath $(PORT_ABSTRACT)) \
	    RUN_LOG_NAME_STEM=write_abstract_slow)
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_abstract.tcl, \
	    STAGE=$(PORT_STAGE) ABSTRACT_CORNER=fast ABSTRACT_DIR=$(abspath $(PORT_ABSTRACT)) \
	    RUN_LOG_NAME_STEM=write_abstract_fast)
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_abstract.tcl, \
	    STAGE=$(PORT_STAGE) ABSTRACT_CORNER=typical ABSTRACT_DIR=$(abspath $(PORT_ABSTRACT)) \
	    RUN_LOG_NAME_STEM=write_abstract_typical)

port-check:
	python3 scripts/check_floorplan.py --def $(PORT_PLACED) --config $(PORT_CONFIG) \
	    --synth $(BUILD)/gre_port/synth/gre_port.v

port-early:
	signoff run signoff/gre_port.toml --early $(PORT_PLACED)

# Clock tree, global and detailed routing with the ECO round on the routed
# database, fill and the final report, then the final DEF, GDS and abstract
PORT_FINAL = $(BUILD)/gre_port/final

# Placement differs between thread counts. The partition's recorded layouts
# (r9 on) used six.
PORT_THREADS ?= 6
port-place port-def port-abstract port-final port-final-views port-netlist port-%: private THREADS = $(PORT_THREADS)

.PHONY: port-final port-final-views

port-final: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(call flow,gre_port,$(PORT_CONFIG),finish)
	$(MAKE) --no-print-directory port-final-views

# The placed DEF is the starting point that the utilization check reads
port-final-views:
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_def.tcl, \
	    STAGE=6_final DEF_FILE=$(abspath $(PORT_FINAL)/gre_port.def))
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_def.tcl, \
	    STAGE=3_place DEF_FILE=$(abspath $(PORT_PLACED)))
	cp $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/gre_port.gds
	$(MAKE) --no-print-directory port-abstract PORT_STAGE=6_final

port-%: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(call flow,gre_port,$(PORT_CONFIG),$*)

port-clean:
	rm -rf $(BUILD)/gre_port/orfs $(BUILD)/gre_port/placed $(BUILD)/gre_port/abstract $(PORT_FINAL)

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
# The top's flow reads the partition abstract from build/gre_port/abstract
# (gre_port.lef, gre_port_slow.lib, gre_port_fast.lib, gre_port_typical.lib).
TOP_RESULTS = $(call flow_results,torpoint_gre)

$(eval $(call flow_inputs,torpoint_gre,$(TOP_SDC),$(wildcard flow/torpoint_gre/* flow/common/*) tools/top_layout.mk tools/top_repair.tcl tools/eco_top.tcl tools/eco_route.tcl tools/eco_scan.tcl))

# Clock tree with the SRAMs on the register tree, repair on the built tree,
# global and detailed routing, fill and the final report, then the final
# DEF and GDS
TOP_FINAL = $(BUILD)/torpoint_gre/final

# The top's layout is repeatable at a fixed thread count: placement differs
# between counts. Its recorded runs (r26 on) used five.
TOP_THREADS ?= 5
top-final top-final-views top-%: private THREADS = $(TOP_THREADS)

.PHONY: top-final top-final-views top-clean

top-final: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,torpoint_gre,$(TOP_CONFIG),finish)
	$(MAKE) --no-print-directory top-final-views

top-final-views:
	$(call flow_script,torpoint_gre,$(TOP_CONFIG),flow/common/write_def.tcl, \
	    STAGE=6_final DEF_FILE=$(abspath $(TOP_FINAL)/torpoint_gre.def))
	$(call flow_script,torpoint_gre,$(TOP_CONFIG),flow/common/write_def.tcl, \
	    STAGE=3_place DEF_FILE=$(abspath $(BUILD)/torpoint_gre/placed/torpoint_gre.def))
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/torpoint_gre.gds

top-%: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,torpoint_gre,$(TOP_CONFIG),$*)

top-clean:
	rm -rf $(BUILD)/torpoint_gre/orfs $(TOP_FINAL)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
# The models run outside CI. model-variants checks that each protocol rule,
# switched off, still gives its counterexample.
.PHONY: model model-variants

model:
	$(MAKE) -C model all

model-variants:
	$(MAKE) -C model variants

# ----------------------------------------------------------------------------
# Formal check of the merge arbiter
# ----------------------------------------------------------------------------
# Outside CI. The write-cycle grant bound is proved on the RTL and must fail
# on a copy whose choice reads the other bank's pointer, a mutant that the
# top's bench cannot show at its ports. The store's read terms are proved
# the same with write_valid and write_bank kept without reset, and must
# differ on a copy whose any_valid keeps no reset.
FORMAL = $(BUILD)/formal

.PHONY: formal

formal:
	mkdir -p $(FORMAL)/mutant $(FORMAL)/control
	sed 's/bank_pointer\[target_bank\])/bank_pointer[~target_bank])/' rtl/gre_merge_arbiter.sv \
	    > $(FORMAL)/mutant/gre_merge_arbiter.sv
	sby -f -d $(FORMAL)/grant_bound_rtl tb/formal/grant_bound.sby rtl
	sby -f -d $(FORMAL)/grant_bound_mutant tb/formal/grant_bound.sby mutant
	sed "s/any_valid      <= 1'b0;/any_valid      <= (|slot_valid) | (|merge_touched) | (|fail_touched);/" \
	    rtl/gre_reorder.sv > $(FORMAL)/control/gre_reorder.sv
	! cmp -s rtl/gre_reorder.sv $(FORMAL)/control/gre_reorder.sv
	sby -f -d $(FORMAL)/write_valid_reset_rtl tb/formal/write_valid_reset.sby rtl
	sby -f -d $(FORMAL)/write_valid_reset_control tb/formal/write_valid_reset.sby control

# ----------------------------------------------------------------------------
# Equivalence of the placed partition
# ----------------------------------------------------------------------------
PORT_PLACED_NETLIST = $(BUILD)/gre_port/placed/gre_port.v

.PHONY: port-netlist port-equiv

port-netlist: port-place
	$(call flow_script,gre_port,$(PORT_CONFIG),flow/common/write_netlist.tcl, \
	    STAGE=3_place NETLIST_FILE=$(abspath $(PORT_PLACED_NETLIST)))

$(PORT_PLACED_NETLIST): port-netlist

port-equiv: $(BUILD)/gre_port/equiv/pass

$(eval $(call equivalence,gre_port,$(PORT_SOURCES),$(PORT_PLACED_NETLIST),core_clk port_clk))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, the partition through placement and its equivalence, the early
# sign-off of both levels, and the floorplan and own-check self-tests.
CI_OUT = $(BUILD)/ci

# Mutants and coverage run on the top, whose draw holds the partition's
# modules too; the partition's own draw runs in make signoff
CI_JOBS ?= 8

.PHONY: ci ci-bench ci-models ci-early ci-checks

ci: ci-bench ci-models port-def port-check port-equiv ci-early ci-checks

ci-bench:
	signoff run signoff/torpoint_gre.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/bench
	signoff run signoff/gre_port.toml --only lock,design --out $(CI_OUT)/port_design

ci-models:
	python3 -m pytest -q model/test_gre_reference.py

ci-early: port-def top-synth
	signoff run signoff/gre_port.toml --early $(PORT_PLACED) --out $(CI_OUT)/early_port
	signoff run signoff/torpoint_gre.toml --early $(BUILD)/torpoint_gre/synth/torpoint_gre.v \
	    --out $(CI_OUT)/early_top

ci-checks:
	$(MAKE) --no-print-directory check-selftest

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff rebuilds both levels to GDS, runs the sign-off command on
# each, then the project's own measurements. Every step runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_JOBS = 4
VIEWS        = $(BUILD)/views

.PHONY: signoff signoff-port signoff-top views

signoff:
	failed=0; \
	$(MAKE) --no-print-directory port-final || failed=1; \
	$(MAKE) --no-print-directory signoff-port || failed=1; \
	$(MAKE) --no-print-directory top-final || failed=1; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	exit $$failed

signoff-port:
	signoff run signoff/gre_port.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gre_port

signoff-top:
	signoff run signoff/torpoint_gre.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/torpoint_gre

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's views come from its final routed database (6_final), the
# sign-off run's extraction and the committed constraints. The partition's
# views are written first, since the top's Liberty reads them. Every part
# prints its time, and a view that is not written stops the target.
VIEW_THREADS ?= 4

views views-port views-top: private THREADS = $(VIEW_THREADS)

.PHONY: views-port views-top

views: views-port views-top

# $(call timed,PART,COMMAND)
timed = @start=$$(date +%s); $(2) || exit 1; echo "views: $(1), $$(( $$(date +%s) - start )) s"

# $(call abstract_view,LEVEL,CONFIG,CORNER,SETTINGS): Liberty of one corner,
# and the LEF with the slow one
abstract_view = $(call timed,$(1) $(if $(filter slow,$(3)),LEF and )Liberty $(3), \
    $(call flow_script,$(1),$(2),flow/common/write_abstract.tcl, \
        STAGE=6_final ABSTRACT_CORNER=$(3) ABSTRACT_DIR=$(abspath $(VIEWS)/$(1)) \
        RUN_LOG_NAME_STEM=views_abstract_$(3) $(4)) > $(VIEWS)/$(1)/abstract_$(3).log 2>&1 \
    || { tail -20 $(VIEWS)/$(1)/abstract_$(3).log; exit 1; })

# $(call netlist_views,LEVEL,CONFIG): the netlist without and with fill,
# taps and decaps
netlist_views = $(call timed,$(1) netlists, \
    $(call flow_script,$(1),$(2),flow/common/write_netlist.tcl, \
        STAGE=6_final NETLIST_FILE=$(abspath $(VIEWS)/$(1)/$(1).v) \
        PHYSICAL_NETLIST_FILE=$(abspath $(VIEWS)/$(1)/$(1)_physical.v) \
        RUN_LOG_NAME_STEM=views_netlist) > $(VIEWS)/$(1)/netlist.log 2>&1 \
    || { tail -20 $(VIEWS)/$(1)/netlist.log; exit 1; })

# $(call spef_view,LEVEL,CORNER,KIT CORNER): the sign-off run's extraction.
# The kit has one set of RC rules, so the three corners' files hold the
# same extraction.
spef_view = $(call timed,$(1) SPEF $(2), \
    grep -q '^\*DESIGN "$(1)"' $(BUILD)/signoff/$(1)/parasitics/$(3).spef \
    && cp $(BUILD)/signoff/$(1)/parasitics/$(3).spef $(VIEWS)/$(1)/$(1)_$(2).spef)

# $(call view_files,LEVEL)
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v _physical.v \
    _slow.spef _typical.spef _fast.spef .sdc _shift.sdc)

# $(call level_views,TARGET,LEVEL,CONFIG,SETTINGS)
define level_views
$(1):
	@rm -rf $(VIEWS)/$(2)
	@mkdir -p $(VIEWS)/$(2)
	$$(call timed,$(2) GDS,cp $(call flow_results,$(2))/6_final.gds $(VIEWS)/$(2)/$(2).gds)
	$$(call abstract_view,$(2),$(3),slow,$(4))
	$$(call abstract_view,$(2),$(3),typical,$(4))
	$$(call abstract_view,$(2),$(3),fast,$(4))
	$$(call netlist_views,$(2),$(3))
	$$(call spef_view,$(2),slow,SS)
	$$(call spef_view,$(2),typical,TT)
	$$(call spef_view,$(2),fast,FF)
	cp constraints/$(2).sdc constraints/$(2)_shift.sdc $(VIEWS)/$(2)/
	@for view in $$(call view_files,$(2)); do \
	    [ -s $$$$view ] || { echo "views: $$$$view was not written"; exit 1; }; \
	done
	@echo "views: $$(words $$(call view_files,$(2))) views of $(2) in $(VIEWS)/$(2)"
endef

# The top reads each partition instance through the partition's view of
# the same corner. The SRAMs have one typical view, which serves every
# corner.
TOP_VIEW_SETTINGS = GRE_PORT_VIEWS=$(abspath $(VIEWS)/gre_port) \
    TYPICAL_MACRO_LIBS="$(SRAM_LIBS) $(abspath $(VIEWS)/gre_port)/gre_port_typical.lib"

$(eval $(call level_views,views-port,gre_port,$(PORT_CONFIG),))
$(eval $(call level_views,views-top,torpoint_gre,$(TOP_CONFIG),$(TOP_VIEW_SETTINGS)))

views-top: views-port

# ----------------------------------------------------------------------------
# Global-route guides across the row, by region and layer
# ----------------------------------------------------------------------------
# ROUTE_CUTS_STAGE names the database (5_1_grt or later)
ROUTE_CUTS_STAGE ?= 5_1_grt

.PHONY: route-cuts

route-cuts:
	$(call flow_script,torpoint_gre,$(TOP_CONFIG),scripts/route_cuts.tcl, \
	    ROUTE_CUTS_DB=$(TOP_RESULTS)/$(ROUTE_CUTS_STAGE).odb \
	    ROUTE_CUTS_OUT=$(abspath $(BUILD))/torpoint_gre/route_cuts.csv)

# ----------------------------------------------------------------------------
# Layout pictures (doc/images), made by OpenROAD's viewer without a display
# ----------------------------------------------------------------------------
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
               $(BUILD)/gre_port/abstract/gre_port.lef

.PHONY: pictures

# The viewer's full-size pictures go to PICTURES, and the README's to doc/images
PICTURES ?= $(BUILD)/pictures

# $(call picture,DEF,PNG,WIDTH): the floorplan with the signal wiring blended
# in at 35% of its brightness, so that the wiring does not hide the cells
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) \
    PICTURE_FLOORPLAN=$(PICTURES)/$(basename $(notdir $(2)))_floorplan.png \
    PICTURE_WIRING=$(PICTURES)/$(basename $(notdir $(2)))_wiring.png \
    openroad -exit scripts/layout_picture.tcl \
    && convert $(PICTURES)/$(basename $(notdir $(2)))_floorplan.png \
       \( $(PICTURES)/$(basename $(notdir $(2)))_wiring.png -channel RGB -evaluate multiply 0.35 +channel \) \
       -compose lighten -composite -resize $(3)x -colors 48 PNG8:$(2)

pictures:
	mkdir -p $(PICTURES)
	$(call picture,$(BUILD)/gre_port/final/gre_port.def,doc/images/gre_port.png,220)
	$(call picture,$(TOP_PICTURE_DEF),doc/images/torpoint_gre.png,640)

TOP_PICTURE_DEF ?= $(BUILD)/torpoint_gre/final/torpoint_gre.def
