THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

include flow/asap7.mk
include flow/grade.mk
include tools/tools.mk

TOP_BUILD := build/sukhona_fc$(BUILD_SUFFIX)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/sukhona_fc/base
TOP_UNITS ?= $(addprefix rtl/,sukhona_fc.sv config_decoder.sv dispatcher.sv epoch_tracker.sv \
	result_merge.sv spine_stage.sv sync_fifo.sv skid_buffer.sv round_robin_arbiter.sv)
TOP_RTL ?= rtl/sukhona_pkg.sv $(TOP_UNITS)
TOP_CONSTRAINTS := constraints/sukhona_fc$(GRADE_SUFFIX)
TOP_FLOW_SDC := $(TOP_CONSTRAINTS)_flow.sdc
TOP_SDC := $(TOP_CONSTRAINTS).sdc $(TOP_FLOW_SDC) $(TOP_CONSTRAINTS)_func.sdc $(TOP_CONSTRAINTS)_shift.sdc
TOP_CONFIG := signoff/sukhona_fc$(GRADE_SUFFIX).toml
TOP_BUMPS := signoff/sukhona_fc$(GRADE_SUFFIX)_bumps.toml
TOP_GRADE_SETTINGS := $(if $(GRADE),flow/sukhona_fc/grade_$(GRADE).mk)
TOP_DESIGN_CONFIG := flow/sukhona_fc/$(if $(GRADE),grade_$(GRADE),config).mk
TOP_SPARE_MAP := flow/sukhona_fc/spare_map$(GRADE_SUFFIX).csv
TOP_SPARE_FILES := $(if $(filter 1,$(SPARES)),$(if $(GRADE),flow/spares.tcl flow/spares_release.tcl \
	flow/spare_cluster.csv $(TOP_SPARE_MAP)))

# A grade builds the top of release 1.1, the patched copy that the ECO of
# that release builds.
TOP_SOURCES := $(if $(GRADE),$(addprefix build/eco/copy/,$(TOP_RTL)),$(TOP_RTL))
TOP_PATCHED := $(if $(GRADE),build/eco/copy/.patched)

# WALKER VIEWS
# The hardened walker enters as its abstract and a timing model for each
# corner. They are written from the routed walker, with its extracted wires
# and propagated clock, unless WALKER_DB names another of its databases, such
# as the placed one (3_place.odb), which has no tree yet.
WALKER_PLACED ?= $(WALKER_BUILD)/placed.def
WALKER_FINAL_DB := $(WALKER_BUILD)/results/asap7/walker/eco/6_final.odb
WALKER_DB ?= $(WALKER_FINAL_DB)
WALKER_ROUTED := $(filter $(WALKER_FINAL_DB),$(WALKER_DB))
WALKER_SOURCE := $(if $(WALKER_ROUTED),walker-final,$(WALKER_PLACED))
WALKER_INSERTION ?= $(if $(WALKER_ROUTED),$(WALKER_BUILD)/reports/clock_insertion.json)
WALKER_GDS ?= $(if $(WALKER_ROUTED),$(WALKER_BUILD)/final.gds,$(wildcard $(WALKER_BUILD)/final.gds))
WALKER_VIEWS ?= $(TOP_BUILD)/walker
WALKER_LEF ?= $(WALKER_VIEWS)/walker.lef
WALKER_SLOW_LIB ?= $(WALKER_VIEWS)/walker_slow.lib
WALKER_TYPICAL_LIB ?= $(WALKER_VIEWS)/walker_typical.lib
WALKER_FAST_LIB ?= $(WALKER_VIEWS)/walker_fast.lib
TYPICAL_CELL_LIBS := $(call asap7_cells,TT)

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_DESIGN_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" WALKER_LEF=$(abspath $(WALKER_LEF)) \
	WALKER_SLOW_LIB=$(abspath $(WALKER_SLOW_LIB)) WALKER_FAST_LIB=$(abspath $(WALKER_FAST_LIB)) \
	WALKER_INSERTION=$(abspath $(WALKER_INSERTION)) $(SPARE_SETTING)
top_layout = RESULTS=$(TOP_RESULTS) SLOW_LIBS="$(SLOW_CELL_LIBS) $(WALKER_SLOW_LIB)" $(LAYOUT)

# Each stamp holds the hashes of a stage's inputs and is rewritten only when
# they differ, so a stage runs again when the content of an input changes.
define top_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-walker-views top-synth top-floorplan top-global-place top-place top-timing top-check top-early \
	top-early-netlist \
	top-cts top-route top-eco top-final top-clean FORCE

# WALKER ABSTRACT
top-walker-views: $(WALKER_LEF) $(WALKER_SLOW_LIB) $(WALKER_TYPICAL_LIB) $(WALKER_FAST_LIB)

$(TOP_BUILD)/stamps/walker_views: $(WALKER_SOURCE) FORCE
	$(call top_stamp,$(WALKER_DB) $(WALKER_CONSTRAINTS).sdc $(WALKER_CONSTRAINTS)_views.sdc \
		flow/sukhona_fc/walker_views.tcl flow/views/supply_pins.tcl)

$(TOP_BUILD)/walker/walker.lef $(TOP_BUILD)/walker/walker_slow.lib &: $(TOP_BUILD)/stamps/walker_views
	@mkdir -p $(@D)
	CORNER_NAME=slow LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" WALKER_DB=$(WALKER_DB) SDC=$(WALKER_CONSTRAINTS)_views.sdc \
		VIEW=$(TOP_BUILD)/walker/walker_slow.lib LEF=$(TOP_BUILD)/walker/walker.lef \
		$(LAYOUT) flow/sukhona_fc/walker_views.tcl > $(@D)/slow.log 2>&1 || (tail -20 $(@D)/slow.log; exit 1)

$(TOP_BUILD)/walker/walker_%.lib: $(TOP_BUILD)/stamps/walker_views
	@mkdir -p $(@D)
	CORNER_NAME=$* LIBS="$(if $(filter fast,$*),$(FAST_CELL_LIBS),$(TYPICAL_CELL_LIBS)) $(MACRO_LIBS)" \
		WALKER_DB=$(WALKER_DB) SDC=$(WALKER_CONSTRAINTS)_views.sdc VIEW=$@ \
		$(LAYOUT) flow/sukhona_fc/walker_views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

# SYNTHESIS
# The walker is a hardened block, known to synthesis by its slow timing model.
top-synth: $(TOP_BUILD)/synth/sukhona_fc.v

$(TOP_BUILD)/stamps/synth: $(WALKER_SLOW_LIB) $(TOP_PATCHED) FORCE
	$(call top_stamp,$(TOP_SOURCES) $(TOP_SDC) $(WALKER_SLOW_LIB) tools/synth.tcl tools/tools.mk flow/asap7.mk)

$(TOP_BUILD)/synth/sukhona_fc.v: private SYNTH_LIBRARIES = $(SLOW_CELL_LIBS) $(WALKER_SLOW_LIB)
$(TOP_BUILD)/synth/sukhona_fc.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,sukhona_fc,$(TOP_SOURCES),$(TOP_FLOW_SDC),$@,$(@D),$(@D)/stages) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|Warning" $(@D)/synth.log || true

# FLOORPLAN
# floorplan.py reads the walkers and their rows off the netlist and writes the
# outline, walker places, pins, spine region and bump origin. The flow then
# swaps in scan flops, places the walkers, cuts the rows, adds the taps and
# builds the grid.
top-floorplan: $(TOP_BUILD)/floorplan.def

$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/synth/sukhona_fc.v $(WALKER_LEF) $(WALKER_FAST_LIB) FORCE
	$(call top_stamp,$(TOP_BUILD)/synth/sukhona_fc.v $(TOP_SDC) $(WALKER_LEF) $(WALKER_SLOW_LIB) \
		$(WALKER_FAST_LIB) flow/asap7.mk flow/sukhona_fc/config.mk flow/sukhona_fc/floorplan.py \
		flow/sukhona_fc/pre_floorplan.tcl flow/sukhona_fc/post_macro_place.tcl \
		flow/sukhona_fc/pdn.tcl flow/scan_swap.tcl $(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/floorplan
	openroad -python -exit flow/sukhona_fc/floorplan.py --tech-lef $(TECH_LEF_FILE) \
		--lef $(CELL_LEFS) $(WALKER_LEF) --liberty $(SLOW_CELL_LIBS) $(WALKER_SLOW_LIB) \
		--netlist $(TOP_BUILD)/synth/sukhona_fc.v --top sukhona_fc --out $(TOP_BUILD)/floorplan \
		> $(TOP_BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/floorplan/floorplan.log; exit 1)
	@grep -E "^(outline|row|spine|south)" $(TOP_BUILD)/floorplan/floorplan.log
	cp $(TOP_BUILD)/synth/sukhona_fc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_orfs) do-1_synth do-floorplan
	STAGE=2_floorplan $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/2_floorplan.def $@

# PLACEMENT
# A first placement and the stitch of the top's scan segments, global
# placement, then repair and detailed placement.
top-global-place: $(TOP_BUILD)/global_place.def
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/stamps/global_place: $(TOP_BUILD)/floorplan.def FORCE
	$(call top_stamp,$(TOP_BUILD)/floorplan.def $(TOP_SDC) flow/sukhona_fc/config.mk \
		flow/sukhona_fc/scan_stitch.tcl $(TOP_GRADE_SETTINGS) $(TOP_SPARE_FILES))

$(TOP_BUILD)/global_place.def: $(TOP_BUILD)/stamps/global_place
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE=3_3_place_gp $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/3_3_place_gp.def $@

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/global_place.def FORCE
	$(call top_stamp,$(TOP_BUILD)/global_place.def $(TOP_SDC) flow/sukhona_fc/config.mk flow/repair_setup.tcl \
		$(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE=3_place $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/3_place.def $@

# PLACED TIMING
# Slow corner, both modes, ideal clocks and wires estimated from placement.
top-timing: $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/timing
	@for mode in func shift; do \
		STAGE=3_place MODE=$$mode SDC=$(TOP_CONSTRAINTS)_$$mode.sdc REPORTS=$(TOP_BUILD)/timing \
			FLOW_HOME=$(FLOW_HOME) $(top_layout) flow/report_timing.tcl > $(TOP_BUILD)/timing/$$mode.log 2>&1 \
			|| { tail -20 $(TOP_BUILD)/timing/$$mode.log; exit 1; }; \
		grep "slow: setup" $(TOP_BUILD)/timing/$$mode.log; \
	done

# CLOCK TREE
# cts.tcl draws the trunk and its row taps, the tree builder builds below the
# taps, and post_cts.tcl hangs the walkers on the trunk, repairs both corners
# and reports the tree.
TOP_LOGS := $(TOP_BUILD)/logs/asap7/sukhona_fc/base
top-cts: $(TOP_BUILD)/cts.def

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/placed.def FORCE
	$(call top_stamp,$(TOP_BUILD)/placed.def $(TOP_SDC) $(WALKER_SLOW_LIB) $(WALKER_FAST_LIB) \
		$(WALKER_INSERTION) flow/sukhona_fc/config.mk flow/sukhona_fc/clock_tree.mk flow/sukhona_fc/cts.tcl \
		flow/sukhona_fc/post_cts.tcl flow/slack.tcl $(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/stamps/cts
	$(top_orfs) do-4_1_cts do-4_cts
	STAGE=4_cts $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/4_cts.def $@
	@grep -E "^(cts|post_cts).tcl:" $(TOP_LOGS)/4_1_cts.log

# ROUTING
# route_gate.tcl stops the flow after global routing where a gcell is over
# its capacity or timing is still far from met, so that detailed routing
# starts only from a sound global route.
top-route: $(TOP_BUILD)/routed.def

$(TOP_BUILD)/stamps/global_route: $(TOP_BUILD)/cts.def FORCE
	$(call top_stamp,$(TOP_BUILD)/cts.def flow/sukhona_fc/routing.mk flow/route_gate.tcl \
		flow/slack.tcl $(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/global_route.def: $(TOP_BUILD)/stamps/global_route
	$(top_orfs) do-5_1_grt
	STAGE=5_1_grt $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/5_1_grt.def $@
	@grep -E "^route_gate.tcl:" $(TOP_LOGS)/5_1_grt.log

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/global_route.def FORCE
	$(call top_stamp,$(TOP_BUILD)/global_route.def flow/sukhona_fc/routing.mk $(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/stamps/route
	$(top_orfs) do-5_2_route
	STAGE=5_2_route $(top_layout) flow/save_def.tcl
	cp $(TOP_RESULTS)/5_2_route.def $@
	@grep -E "DRT-0199|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -2

# ECO
# eco.tcl repairs what extraction shows on the routed database, fills the
# rows and routes the nets that it touched. Its result starts the flow
# variant eco, in which the final report and the GDS follow.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/sukhona_fc/eco
TOP_ROUTED_SDC := $(TOP_RESULTS)/5_1_grt.sdc
top-eco: $(TOP_BUILD)/eco.def

$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/routed.def FORCE
	$(call top_stamp,$(TOP_BUILD)/routed.def $(WALKER_SLOW_LIB) $(WALKER_FAST_LIB) flow/eco.tcl \
		flow/slack.tcl)

$(TOP_BUILD)/eco.def: $(TOP_BUILD)/stamps/eco
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_BUILD)/eco
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(WALKER_SLOW_LIB)" FAST_LIBS="$(FAST_CELL_LIBS) $(WALKER_FAST_LIB)" \
		ROUTED_DB=$(TOP_RESULTS)/5_2_route.odb ROUTED_SDC=$(TOP_ROUTED_SDC) \
		ECO_DB=$(TOP_ECO_RESULTS)/5_2_route.odb ECO_SDC=$(TOP_ECO_RESULTS)/5_1_grt.sdc ECO_DEF=$@.new \
		REPORTS=$(TOP_BUILD)/eco FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_RESERVE="M2-M7 0.25" \
		$(LAYOUT) flow/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1 || (tail -20 $(TOP_BUILD)/eco/eco.log; exit 1)
	@grep -E "^eco.tcl:" $(TOP_BUILD)/eco/eco.log
	mv $@.new $@

# FINAL
# The final report with extraction, the final DEF and netlist, and the GDS with the walker's own merged in. Without the walker's GDS, as
# with a placed walker, the walker cell stays empty. Sign-off also times the
# typical corner, so its walker view is brought up to date here.
top-final: $(TOP_BUILD)/final.def $(TOP_BUMPS) $(WALKER_TYPICAL_LIB)

top_final_gds = $(if $(WALKER_GDS),ADDITIONAL_GDS=$(abspath $(WALKER_GDS)),GDS_ALLOW_EMPTY="fakeram.*|walker")

$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/eco.def $(WALKER_SOURCE) FORCE
	$(call top_stamp,$(TOP_BUILD)/eco.def $(WALKER_GDS) flow/sukhona_fc/final.mk $(TOP_GRADE_SETTINGS))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/stamps/final
	$(top_orfs) FLOW_VARIANT=eco $(top_final_gds) do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_ECO_RESULTS)/6_final.def $@

# SUPPLY SOURCES
# Sign-off feeds the grid at the bumps. Their list is generated from the bump
# map and committed beside the sign-off configuration.
$(TOP_BUMPS): $(TOP_BUILD)/floorplan.def flow/sukhona_fc/bump_sources.py
	python3 flow/sukhona_fc/bump_sources.py $(TOP_BUILD)/floorplan/bumps.csv $@

# FLOORPLAN AND SCAN TARGETS
top-check: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py --level top \
		--config flow/sukhona_fc/config.mk $(TOP_GRADE_SETTINGS) $(TOP_BUILD)/floorplan/floorplan.mk \
		--floorplan $(TOP_BUILD)/floorplan.def --placed $(TOP_BUILD)/placed.def \
		--lef $(TECH_LEF_FILE) $(CELL_LEFS) $(WALKER_LEF)
	python3 scripts/slvt_share.py walker=$(WALKER_BUILD)/placed.def sukhona_fc=$(TOP_BUILD)/placed.def

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/placed.def top-walker-views
	signoff run $(TOP_CONFIG) --early $(TOP_BUILD)/placed.def --out $(TOP_BUILD)/so_early

top-early-netlist: $(TOP_BUILD)/synth/sukhona_fc.v top-walker-views
	signoff run $(TOP_CONFIG) --early $(TOP_BUILD)/synth/sukhona_fc.v --out $(TOP_BUILD)/so_early_netlist

top-clean:
	rm -rf $(TOP_BUILD)
