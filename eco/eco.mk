# RELEASE 1.1 WALKER KEY MASK
ECO_BUILD := build/eco
ECO_COPY := $(ECO_BUILD)/copy
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_TOP_RTL := $(addprefix $(ECO_COPY)/,$(TOP_RTL))

# The ECO changes the 1.0 GHz grade's top, whatever GRADE says, since the
# release 1.4 change runs in the same make with GRADE = 1100.
ECO_BASE := build/sukhona_fc
ECO_BASE_RESULTS := $(ECO_BASE)/results/asap7/sukhona_fc/eco
ECO_BASE_SDC := constraints/sukhona_fc.sdc constraints/sukhona_fc_flow.sdc constraints/sukhona_fc_func.sdc \
	constraints/sukhona_fc_shift.sdc
ECO_WALKER := build/walker
ECO_WALKER_VIEWS := $(ECO_BASE)/walker
ECO_WALKER_SLOW_LIB := $(ECO_WALKER_VIEWS)/walker_slow.lib
ECO_WALKER_FAST_LIB := $(ECO_WALKER_VIEWS)/walker_fast.lib
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/sukhona_fc/config.mk) WORK_HOME=$(abspath $(ECO_BASE)) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" WALKER_LEF=$(abspath $(ECO_WALKER_VIEWS)/walker.lef) \
	WALKER_SLOW_LIB=$(abspath $(ECO_WALKER_SLOW_LIB)) WALKER_FAST_LIB=$(abspath $(ECO_WALKER_FAST_LIB)) \
	WALKER_INSERTION=$(abspath $(ECO_WALKER)/reports/clock_insertion.json)

.PHONY: eco-copy eco-synth

# PATCHED COPY
# The release's RTL, bench and model are copied and patched under build/, so
# that rtl/ and tb/ keep building release 1.0.
eco-copy: $(ECO_COPY)/.patched

$(ECO_BUILD)/stamps/copy: FORCE
	$(call content_stamp,$(TOP_RTL) $(WALKER_RTL) tb/sukhona_fc_tb.sv tb/four_state_tb.sv \
		tb/scan_shift_tb.sv model/sukhona_ref.py model/gen_cases.py $(ECO_PATCHES))

$(ECO_COPY)/.patched: $(ECO_BUILD)/stamps/copy
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model sim tests $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# REFERENCE NETLIST
# The patched top with the release's synthesis settings. The ECO takes its
# change from this netlist, and equivalence proves the result against it.
eco-synth: $(ECO_BUILD)/synth/sukhona_fc.v

$(ECO_BUILD)/stamps/synth: $(ECO_COPY)/.patched $(ECO_WALKER_SLOW_LIB) FORCE
	$(call content_stamp,$(ECO_TOP_RTL) $(ECO_BASE_SDC) $(ECO_WALKER_SLOW_LIB) tools/synth.tcl tools/tools.mk flow/asap7.mk)

$(ECO_BUILD)/synth/sukhona_fc.v: private SYNTH_LIBRARIES = $(SLOW_CELL_LIBS) $(ECO_WALKER_SLOW_LIB)
$(ECO_BUILD)/synth/sukhona_fc.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,sukhona_fc,$(ECO_TOP_RTL),constraints/sukhona_fc_flow.sdc,$@,$(@D),$(@D)/stages) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|Warning" $(@D)/synth.log || true

# ECO BENCH
# The patched bench on the patched RTL, with coverage and mutants.
.PHONY: bench-eco
bench-eco: $(ECO_COPY)/.patched
	$(SIGNOFF) run signoff/sukhona_fc_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/bench_eco

# NETLIST DIFFERENCE
# The edits that turn the released netlist into one equal to the reference.
# Random patterns seldom meet wide conditions such as a configuration tag
# with opcode 5 at the rx head, so the comparison also takes the patterns of
# tests/cases/eco_patterns.json, which are counterexamples of the
# equivalence checker to earlier edits (see tools/README.rst).
ECO_START := $(ECO_BASE_RESULTS)/6_final.odb
ECO_EDITS ?= $(ECO_BUILD)/patch/edits.tcl

.PHONY: eco-patch eco-edit eco-repair eco-final

eco-patch: $(ECO_BUILD)/patch/edits.tcl

$(ECO_BUILD)/stamps/patch: $(ECO_BUILD)/synth/sukhona_fc.v $(ECO_BASE)/final.def FORCE
	$(call content_stamp,$(ECO_BUILD)/synth/sukhona_fc.v $(ECO_BASE)/final.v eco/netlist_patch.py \
		tests/cases/eco_patterns.json)

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/stamps/patch
	@mkdir -p $(@D)
	python3 eco/netlist_patch.py --old $(ECO_BASE)/final.v --reference $(ECO_BUILD)/synth/sukhona_fc.v \
		--liberty $(SLOW_CELL_LIBS) $(ECO_WALKER_SLOW_LIB) --edits $@.new --report $(@D)/patch.json \
		--seed 1 --assignments tests/cases/eco_patterns.json \
		> $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)
	@cat $(@D)/patch.log
	mv $@.new $@

# EDIT, PLACE AND ROUTE
# mask_eco.tcl applies the edits to the released final database, places the
# new cells in a window freed of fill, hangs the new flops on the clock tree
# and the scan segments, and routes the touched nets.
ECO_RESULTS := $(ECO_BASE)/results/asap7/sukhona_fc/mask
eco-edit: $(ECO_BUILD)/edited.odb

$(ECO_BUILD)/stamps/edit: $(ECO_EDITS) FORCE
	$(call content_stamp,$(ECO_EDITS) $(ECO_START) eco/mask_eco.tcl)

$(ECO_BUILD)/edited.odb: $(ECO_BUILD)/stamps/edit
	@mkdir -p $(ECO_BUILD)/reports
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(ECO_WALKER_SLOW_LIB)" START_DB=$(ECO_START) \
		START_SDC=$(ECO_BASE_RESULTS)/6_final.sdc EDITS=$(ECO_EDITS) REPORTS=$(ECO_BUILD)/reports \
		OUT_DB=$@.new OUT_SDC=$(ECO_BUILD)/edited.sdc FLOW_HOME=$(FLOW_HOME) \
		SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_RESERVE="M2-M7 0.25" \
		$(LAYOUT) eco/mask_eco.tcl > $(ECO_BUILD)/reports/mask_eco.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/reports/mask_eco.log; exit 1)
	@grep -E "^mask_eco.tcl:" $(ECO_BUILD)/reports/mask_eco.log
	mv $@.new $@

# REPAIR
# The release's routed-database repair at both corners, with its fill and
# incremental route, on the edited database.
eco-repair: $(ECO_BUILD)/repaired.def

$(ECO_BUILD)/stamps/repair: $(ECO_BUILD)/edited.odb FORCE
	$(call content_stamp,$(ECO_BUILD)/edited.odb $(ECO_WALKER_SLOW_LIB) $(ECO_WALKER_FAST_LIB) flow/eco.tcl flow/slack.tcl)

$(ECO_BUILD)/repaired.def: $(ECO_BUILD)/stamps/repair
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/repair
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(ECO_WALKER_SLOW_LIB)" FAST_LIBS="$(FAST_CELL_LIBS) $(ECO_WALKER_FAST_LIB)" \
		ROUTED_DB=$(ECO_BUILD)/edited.odb ROUTED_SDC=$(ECO_BUILD)/edited.sdc \
		ECO_DB=$(ECO_RESULTS)/5_2_route.odb ECO_SDC=$(ECO_RESULTS)/5_1_grt.sdc ECO_DEF=$@.new \
		REPORTS=$(ECO_BUILD)/repair FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_RESERVE="M2-M7 0.25" \
		$(LAYOUT) flow/eco.tcl > $(ECO_BUILD)/repair/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/repair/eco.log; exit 1)
	@grep -E "^eco.tcl:" $(ECO_BUILD)/repair/eco.log
	mv $@.new $@

# FINAL
# The release's final stage in a flow variant of its own: report with
# extraction, final DEF and netlist, and the GDS with the walker merged in.
eco-final: $(ECO_BUILD)/final.def

$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/repaired.def $(ECO_WALKER)/final.def FORCE
	$(call content_stamp,$(ECO_BUILD)/repaired.def $(ECO_WALKER)/final.gds flow/sukhona_fc/final.mk)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/stamps/final
	$(eco_orfs) FLOW_VARIANT=mask ADDITIONAL_GDS=$(abspath $(ECO_WALKER)/final.gds) do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

# SIGN-OFF OF THE ECO TOP
# The sign-off command on the ECO top, then the project's own checks on what
# it signed off. The walker's own run serves both top configurations.
ECO_SIGNOFF ?= $(SIGNOFF_RUNS)/sukhona_fc_eco
ECO_CHECKS ?= $(OWN_CHECKS)/eco
ECO_VIEWS ?= $(ECO_BUILD)/views

.PHONY: eco-signoff eco-sinks eco-scan-shift eco-four-state eco-flat-timing eco-ir-total eco-targets \
	eco-views eco-views-compare

# The frozen check's exceptions are generated from the netlist difference and
# committed, so the sign-off run first sees that they still match it.
.PHONY: eco-except
eco-except: $(ECO_BUILD)/patch/edits.tcl
	python3 eco/frozen_except.py --patch $(ECO_BUILD)/patch/patch.json --out signoff/sukhona_fc_eco_frozen.toml

eco-signoff: $(ECO_BUILD)/patch/edits.tcl
	python3 eco/frozen_except.py --patch $(ECO_BUILD)/patch/patch.json --out $(ECO_BUILD)/frozen_except.toml
	diff -u signoff/sukhona_fc_eco_frozen.toml $(ECO_BUILD)/frozen_except.toml \
		|| { echo "eco-signoff: signoff/sukhona_fc_eco_frozen.toml is not that of the netlist difference"; exit 1; }
	$(SIGNOFF) run signoff/sukhona_fc_eco.toml $(SIGNOFF_FLAGS)

eco-scan-shift:
	$(MAKE) --no-print-directory top-scan-shift GRADE= TOP_GATE_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
		WALKER_GATE_NETLIST=$(SIGNOFF_RUNS)/walker/layout/final.v GATE_RUNS=$(ECO_CHECKS)/gate

eco-four-state:
	$(MAKE) --no-print-directory top-four-state GRADE= TOP_GATE_NETLIST=$(ECO_SIGNOFF)/layout/final.v FOUR_STATE_TB=$(ECO_COPY)/tb/four_state_tb.sv \
		WALKER_GATE_NETLIST=$(SIGNOFF_RUNS)/walker/layout/final.v GATE_RUNS=$(ECO_CHECKS)/gate

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing GRADE= TOP_SIGNOFF=$(ECO_SIGNOFF) OWN_CHECKS=$(ECO_CHECKS)

eco-ir-total:
	$(MAKE) --no-print-directory ir-total GRADE= TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-targets:
	$(MAKE) --no-print-directory targets GRADE= TOP_SIGNOFF=$(ECO_SIGNOFF)

# HAND-OFF VIEWS OF THE 1.1 TOP
# make views builds them beside those of release 1.0.
eco-views: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory level-views GRADE= VIEWS=$(ECO_VIEWS) VIEWS_TOP_DB=$(ECO_RESULTS)/6_final.odb \
		VIEWS_TOP_NETLIST=$(ECO_BUILD)/final.v VIEWS_TOP_GDS=$(ECO_BUILD)/final.gds

eco-views-compare:
	$(MAKE) --no-print-directory views-compare GRADE= VIEWS=$(ECO_VIEWS) VIEWS_TOP_DB=$(ECO_RESULTS)/6_final.odb \
		TOP_SIGNOFF=$(ECO_SIGNOFF)

# NEW SINKS
# The leaf and clock arrival of each new register beside the credit
# counters, on the signed-off wires, one corner a session.
eco-sinks:
	@mkdir -p $(ECO_BUILD)/record
	@sinks="$$(python3 -c "import json; print(' '.join(r['name'] for r in json.load(open('$(ECO_BUILD)/patch/patch.json'))['new_registers']))")"; \
	for corner in SS FF; do \
		LIBS="$$([ $$corner = SS ] && echo $(SLOW_CELL_LIBS) $(ECO_WALKER_SLOW_LIB) || echo $(FAST_CELL_LIBS) $(ECO_WALKER_FAST_LIB))" \
			DB=$(ECO_RESULTS)/6_final.odb SDC=constraints/sukhona_fc_func.sdc SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef \
			CORNER_NAME=$$corner OUT=$(ECO_BUILD)/record/sinks_$$corner.txt SINKS="$$sinks" \
			$(LAYOUT) eco/new_sinks.tcl > $(ECO_BUILD)/record/sinks_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_BUILD)/record/sinks_$$corner.log; exit 1; }; \
		cat $(ECO_BUILD)/record/sinks_$$corner.txt; \
	done
