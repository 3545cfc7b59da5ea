THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/asap7.mk
include flow/grade.mk
include tools/tools.mk

WALKER_BUILD := build/walker$(BUILD_SUFFIX)
WALKER_RESULTS := $(WALKER_BUILD)/results/asap7/walker/base
WALKER_UNITS ?= $(addprefix rtl/,walker.sv context_store.sv node_loop.sv cut_unit.sv \
	rule_stage.sv rule_compare.sv write_port.sv sram_256x64.sv sram_64x256.sv clock_gate.sv)
WALKER_RTL ?= rtl/sukhona_pkg.sv $(WALKER_UNITS)
WALKER_CONSTRAINTS := constraints/walker$(GRADE_SUFFIX)
WALKER_FLOW_SDC := $(WALKER_CONSTRAINTS)_flow.sdc
WALKER_SDC := $(WALKER_CONSTRAINTS).sdc $(WALKER_FLOW_SDC) $(WALKER_CONSTRAINTS)_func.sdc \
	$(WALKER_CONSTRAINTS)_shift.sdc
WALKER_CONFIG := signoff/walker$(GRADE_SUFFIX).toml

# A grade's flow settings are those of 1.0 GHz with its changes on top, in
# a file of its own that includes them.
WALKER_GRADE_SETTINGS := $(if $(GRADE),flow/walker/grade_$(GRADE).mk)
WALKER_DESIGN_CONFIG := flow/walker/$(if $(GRADE),grade_$(GRADE),config).mk
WALKER_SPARE_MAP := flow/walker/spare_map$(GRADE_SUFFIX).csv
WALKER_SPARE_FILES := $(if $(filter 1,$(SPARES)),$(if $(GRADE),flow/spares.tcl flow/spare_cluster.csv $(WALKER_SPARE_MAP)))

SYNTH_LIBRARIES = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
EQUIV_LIBRARIES = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

walker_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(WALKER_DESIGN_CONFIG)) WORK_HOME=$(abspath $(WALKER_BUILD)) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(SPARE_SETTING)
walker_layout = RESULTS=$(WALKER_RESULTS) SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(LAYOUT)

# A stage runs again when the content of its inputs changes: each stamp holds
# their hashes and is rewritten only when these differ.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: walker-synth walker-floorplan walker-global-place walker-place walker-cts walker-global-route \
	walker-route walker-eco walker-final walker-timing walker-ci \
	walker-check walker-equiv walker-early walker-clean FORCE

# SYNTHESIS
walker-synth: $(WALKER_BUILD)/synth/walker.v

$(WALKER_BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(WALKER_RTL) $(WALKER_SDC) tools/synth.tcl tools/tools.mk flow/asap7.mk)

$(WALKER_BUILD)/synth/walker.v: $(WALKER_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,walker,$(WALKER_RTL),$(WALKER_FLOW_SDC),$@,$(@D),$(@D)/stages) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|Warning" $(@D)/synth.log || true

# FLOORPLAN
# Pins, scan flops, SRAMs, taps, the power grid and the port registers.
walker-floorplan: $(WALKER_BUILD)/floorplan.def

$(WALKER_BUILD)/stamps/floorplan: $(WALKER_BUILD)/synth/walker.v FORCE
	$(call content_stamp,$(WALKER_BUILD)/synth/walker.v $(WALKER_SDC) flow/asap7.mk \
		flow/walker/config.mk flow/walker/floorplan.py flow/walker/pins.tcl flow/walker/pdn.tcl \
		flow/walker/pre_floorplan.tcl flow/walker/port_registers.tcl flow/scan_swap.tcl $(WALKER_GRADE_SETTINGS))

$(WALKER_BUILD)/floorplan.def: $(WALKER_BUILD)/stamps/floorplan
	@mkdir -p $(WALKER_RESULTS) $(WALKER_BUILD)/floorplan
	cp $(WALKER_BUILD)/synth/walker.v $(WALKER_RESULTS)/1_2_yosys.v
	cp $(WALKER_FLOW_SDC) $(WALKER_RESULTS)/1_2_yosys.sdc
	python3 flow/walker/floorplan.py place --netlist $(WALKER_BUILD)/synth/walker.v \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --core $(shell $(walker_orfs) print-CORE_AREA | sed 's/^[^:]*: //') \
		--channel $(shell $(walker_orfs) print-MACRO_CHANNEL | sed 's/^[^:]*: //') \
		--out $(WALKER_BUILD)/floorplan/macros.tcl
	$(walker_orfs) do-1_synth do-floorplan
	STAGE=2_floorplan $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/2_floorplan.def $@

# PLACEMENT
# Global placement, the scan stitch, then repair and detailed placement.
walker-global-place: $(WALKER_BUILD)/global_place.def
walker-place: $(WALKER_BUILD)/placed.def

$(WALKER_BUILD)/stamps/global_place: $(WALKER_BUILD)/floorplan.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/floorplan.def flow/walker/config.mk flow/scan_stitch.tcl \
		$(WALKER_GRADE_SETTINGS) $(WALKER_SPARE_FILES))

$(WALKER_BUILD)/global_place.def: $(WALKER_BUILD)/stamps/global_place
	$(walker_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE=3_3_place_gp $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/3_3_place_gp.def $@

$(WALKER_BUILD)/stamps/place: $(WALKER_BUILD)/global_place.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/global_place.def flow/walker/config.mk flow/repair_setup.tcl \
		$(WALKER_GRADE_SETTINGS))

$(WALKER_BUILD)/placed.def: $(WALKER_BUILD)/stamps/place
	$(walker_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE=3_place $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/3_place.def $@

# CLOCK TREE
# The register tree, the SRAM clock taps, then setup and hold repair at both
# corners against the constraints read again with the tree in place.
walker-cts: $(WALKER_BUILD)/cts.def

$(WALKER_BUILD)/stamps/cts: $(WALKER_BUILD)/placed.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/placed.def $(WALKER_SDC) flow/walker/cts.mk \
		flow/walker/pre_cts.tcl flow/walker/post_cts.tcl $(WALKER_GRADE_SETTINGS))

$(WALKER_BUILD)/cts.def: $(WALKER_BUILD)/stamps/cts
	$(walker_orfs) do-cts
	STAGE=4_cts $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/4_cts.def $@

# ROUTING
walker-global-route: $(WALKER_BUILD)/global_route.def
walker-route: $(WALKER_BUILD)/routed.def

$(WALKER_BUILD)/stamps/global_route: $(WALKER_BUILD)/cts.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/cts.def flow/walker/route.mk flow/walker/global_route.tcl \
		flow/route_gate.tcl flow/slack.tcl $(WALKER_GRADE_SETTINGS))

$(WALKER_BUILD)/global_route.def: $(WALKER_BUILD)/stamps/global_route
	$(walker_orfs) do-5_1_grt
	STAGE=5_1_grt $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/5_1_grt.def $@

$(WALKER_BUILD)/stamps/route: $(WALKER_BUILD)/global_route.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/global_route.def flow/walker/route.mk $(WALKER_GRADE_SETTINGS))

$(WALKER_BUILD)/routed.def: $(WALKER_BUILD)/stamps/route
	$(walker_orfs) do-5_2_route
	STAGE=5_2_route $(walker_layout) flow/save_def.tcl
	cp $(WALKER_RESULTS)/5_2_route.def $@

# ECO
# eco.tcl repairs what extraction shows on the routed database at all three
# corners, fills the rows and routes the nets that it touched. Its result
# starts the flow variant eco, in which the finish follows.
WALKER_ECO_RESULTS := $(WALKER_BUILD)/results/asap7/walker/eco
WALKER_ROUTED_SDC := $(WALKER_RESULTS)/5_1_grt.sdc
WALKER_ECO_HOLD_MARGIN ?= 12
walker-eco: $(WALKER_BUILD)/eco.def

$(WALKER_BUILD)/stamps/eco: $(WALKER_BUILD)/routed.def FORCE
	$(call content_stamp,$(WALKER_BUILD)/routed.def $(WALKER_SDC) flow/eco.tcl flow/slack.tcl)

$(WALKER_BUILD)/eco.def: $(WALKER_BUILD)/stamps/eco
	@mkdir -p $(WALKER_ECO_RESULTS) $(WALKER_BUILD)/eco
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
		TYPICAL_LIBS="$(call asap7_cells,TT) $(MACRO_LIBS)" \
		ROUTED_DB=$(WALKER_RESULTS)/5_2_route.odb ROUTED_SDC=$(WALKER_ROUTED_SDC) \
		ECO_DB=$(WALKER_ECO_RESULTS)/5_2_route.odb ECO_SDC=$(WALKER_ECO_RESULTS)/5_1_grt.sdc ECO_DEF=$@.new \
		REPORTS=$(WALKER_BUILD)/eco FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 LAYER_RESERVE="M2 0.25 M3-M6 0.0" \
		LEVEL_SDC=$(WALKER_FLOW_SDC) ECO_HOLD_MARGIN=$(WALKER_ECO_HOLD_MARGIN) \
		$(LAYOUT) flow/eco.tcl > $(WALKER_BUILD)/eco/eco.log 2>&1 || (tail -20 $(WALKER_BUILD)/eco/eco.log; exit 1)
	@grep -E "^eco.tcl:" $(WALKER_BUILD)/eco/eco.log
	mv $@.new $@

# FINISH
# Fill, the final database, netlist and GDS.
walker-final: $(WALKER_BUILD)/final.def

$(WALKER_BUILD)/final.def: $(WALKER_BUILD)/eco.def
	$(walker_orfs) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(WALKER_ECO_RESULTS)/6_final.def $@
	cp $(WALKER_ECO_RESULTS)/6_final.v $(WALKER_BUILD)/final.v
	cp $(WALKER_ECO_RESULTS)/6_final.gds $(WALKER_BUILD)/final.gds
	$(MAKE) --no-print-directory $(WALKER_BUILD)/reports/clock_insertion.json

# CLOCK INSERTION
# The mean clock arrival at the port registers, at each corner, from the
# final database with extracted wires. The top offsets the walker clock pins
# by it.
$(WALKER_BUILD)/reports/clock_insertion.json: $(WALKER_ECO_RESULTS)/6_final.odb flow/walker/clock_insertion.tcl
	@mkdir -p $(@D)
	@for corner in slow fast; do \
		CORNER_NAME=$$corner WALKER_DB=$(WALKER_ECO_RESULTS)/6_final.odb OUT=$(@D)/clock_insertion.$$corner \
			SDC=$(WALKER_CONSTRAINTS)_func.sdc \
			LIBS="$$([ $$corner = slow ] && echo $(SLOW_CELL_LIBS) || echo $(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
			FLOW_HOME=$(FLOW_HOME) $(LAYOUT) flow/walker/clock_insertion.tcl > $(@D)/clock_insertion.$$corner.log 2>&1 \
			|| { tail -20 $(@D)/clock_insertion.$$corner.log; exit 1; }; \
		grep "^port registers" $(@D)/clock_insertion.$$corner.log; \
	done
	python3 -c "import json, sys; print(json.dumps({c: float(open('$(@D)/clock_insertion.' + c).read().split()[1]) \
		for c in ('slow', 'fast')}))" > $@

# STAGE TIMING
# Both corners and both modes of one stage, one corner a session: ideal
# clocks at placement, the tree from 4_cts on, global routes at 5_1_grt.
TIMING_STAGE ?= 3_place
timing_tree = $(if $(filter 3_%,$(TIMING_STAGE)),0,1)
timing_wires = $(if $(filter 5_1_grt,$(TIMING_STAGE)),global_route,placement)

walker-timing:
	@mkdir -p $(WALKER_BUILD)/timing/$(TIMING_STAGE)
	@for mode in func shift; do for corner in slow fast; do \
		STAGE=$(TIMING_STAGE) MODE=$$mode CORNER_NAME=$$corner CLOCK_TREE=$(timing_tree) \
			PARASITICS=$(timing_wires) SDC=$(WALKER_CONSTRAINTS)_$$mode.sdc \
			LIBS="$$([ $$corner = slow ] && echo $(SLOW_CELL_LIBS) || echo $(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
			REPORTS=$(WALKER_BUILD)/timing/$(TIMING_STAGE) FLOW_HOME=$(FLOW_HOME) $(walker_layout) \
			flow/report_timing.tcl > $(WALKER_BUILD)/timing/$(TIMING_STAGE)/$$mode.$$corner.log 2>&1 \
			|| { tail -20 $(WALKER_BUILD)/timing/$(TIMING_STAGE)/$$mode.$$corner.log; exit 1; }; \
		grep ": setup WNS" $(WALKER_BUILD)/timing/$(TIMING_STAGE)/$$mode.$$corner.log; \
	done; done

# CI
# Through global placement: constraints in both modes, macros, supplies, the
# floorplan targets and the SLVT share, then the placed netlist against the RTL.
walker-ci: walker-check walker-equiv

walker-check: $(WALKER_BUILD)/global_place.def
	@mkdir -p $(WALKER_BUILD)/checks
	@for mode in func shift; do \
		STAGE=3_3_place_gp MODE=$$mode SDC=$(WALKER_CONSTRAINTS)_$$mode.sdc $(walker_layout) \
			flow/check_constraints.tcl > $(WALKER_BUILD)/checks/$$mode.log 2>&1; status=$$?; \
		grep -E "^(check|FAIL|  )" $(WALKER_BUILD)/checks/$$mode.log; \
		[ $$status = 0 ] || exit 1; \
	done
	@GRID_BEFORE_PLACEMENT=1 STAGE=3_3_place_gp $(walker_layout) flow/check_layout.tcl \
		> $(WALKER_BUILD)/checks/layout.log 2>&1; status=$$?; \
		grep -E "^(check|FAIL|  )" $(WALKER_BUILD)/checks/layout.log; [ $$status = 0 ]
	python3 scripts/check_floorplan.py --config flow/walker/config.mk $(WALKER_GRADE_SETTINGS) \
		--floorplan $(WALKER_BUILD)/floorplan.def --placed $(WALKER_BUILD)/global_place.def \
		--lef $(TECH_LEF_FILE) $(CELL_LEFS) $(MACRO_LEFS) --skip-rails
	python3 scripts/slvt_share.py walker=$(WALKER_BUILD)/global_place.def

walker-equiv: $(WALKER_BUILD)/global_place.def
	@mkdir -p $(WALKER_BUILD)/checks
	STAGE=3_3_place_gp NETLIST=$(WALKER_BUILD)/checks/global_place.v $(walker_layout) flow/save_netlist.tcl
	$(call prove_equal,walker,"$(WALKER_RTL)",$(WALKER_BUILD)/checks/global_place.v,\
		$(WALKER_BUILD)/equiv,$(WALKER_BUILD)/synth/stages,scan_en=0,scan_out)

# EARLY SIGN-OFF
walker-early: $(WALKER_BUILD)/placed.def
	signoff run $(WALKER_CONFIG) --early $(WALKER_BUILD)/placed.def --out $(WALKER_BUILD)/so_early

walker-clean:
	rm -rf $(WALKER_BUILD)
