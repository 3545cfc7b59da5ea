# RELEASE 1.4 KEY MASK READ
# A metal-only change of the 1.1 GHz top of release 1.3, made from its spare
# cells. Its RTL and bench patches apply after those of release 1.1, to a
# copy of their own, so that rtl/, tb/ and release 1.1's copy stay as built.
MASK_READ_BUILD := build/mask_read
MASK_READ_COPY := $(MASK_READ_BUILD)/copy
MASK_READ_PATCHES := $(sort $(wildcard eco/mask_read/*.patch))
MASK_READ_TOP_RTL := $(addprefix $(MASK_READ_COPY)/,$(TOP_RTL))

# The change starts from release 1.3's top and walker, whatever GRADE says.
MASK_READ_BASE := build/sukhona_fc_1100
MASK_READ_BASE_WALKER := build/walker_1100
MASK_READ_WALKER_VIEWS := $(MASK_READ_BASE)/walker
MASK_READ_SDC := constraints/sukhona_fc_1100
MASK_READ_CONFIG := signoff/sukhona_fc_1100_eco.toml

.PHONY: mask-read-copy mask-read-synth bench-mask-read

# PATCHED COPY
mask-read-copy: $(MASK_READ_COPY)/.patched

$(MASK_READ_BUILD)/stamps/copy: FORCE
	$(call content_stamp,$(TOP_RTL) $(WALKER_RTL) tb/sukhona_fc_tb.sv tb/four_state_tb.sv \
		tb/scan_shift_tb.sv model/sukhona_ref.py model/gen_cases.py $(ECO_PATCHES) $(MASK_READ_PATCHES))

$(MASK_READ_COPY)/.patched: $(MASK_READ_BUILD)/stamps/copy
	rm -rf $(MASK_READ_COPY)
	mkdir -p $(MASK_READ_COPY)
	cp -r rtl tb model sim tests $(MASK_READ_COPY)/
	for patch in $(ECO_PATCHES) $(MASK_READ_PATCHES); do \
		patch -d $(MASK_READ_COPY) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# REFERENCE NETLIST
# The patched top with the grade's synthesis settings: its flow constraints
# and release 1.3's slow walker view. The change takes its difference from
# this netlist, and equivalence proves the changed top against it.
mask-read-synth: $(MASK_READ_BUILD)/synth/sukhona_fc.v

$(MASK_READ_BUILD)/stamps/synth: $(MASK_READ_COPY)/.patched FORCE
	$(call content_stamp,$(MASK_READ_TOP_RTL) $(MASK_READ_SDC)_flow.sdc \
		$(MASK_READ_WALKER_VIEWS)/walker_slow.lib tools/synth.tcl tools/tools.mk flow/asap7.mk)

$(MASK_READ_BUILD)/synth/sukhona_fc.v: private SYNTH_LIBRARIES = $(SLOW_CELL_LIBS) \
	$(MASK_READ_WALKER_VIEWS)/walker_slow.lib
$(MASK_READ_BUILD)/synth/sukhona_fc.v: $(MASK_READ_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,sukhona_fc,$(MASK_READ_TOP_RTL),$(MASK_READ_SDC)_flow.sdc,$@,$(@D),$(@D)/stages) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|Warning" $(@D)/synth.log || true

# BENCH
# The grade's bench with the change's cases, on the patched RTL, with
# coverage and mutants.
bench-mask-read: $(MASK_READ_COPY)/.patched
	$(SIGNOFF) run $(MASK_READ_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench_mask_read

# SPARE MAPPING
# The change is mapped onto free spares of release 1.3's top, nearest to
# the pins of their nets, and checked against the reference netlist at every
# endpoint. Random patterns seldom make a configuration tag with opcode 6 or
# a marked entry at the queue's head, so tests/cases/mask_read_patterns.json,
# written by eco/mask_read/patterns.py, adds such states. Each insertion point's setup is budgeted against release
# 1.3's sign-off timing.
MASK_READ_PATCH := $(MASK_READ_BUILD)/patch
MASK_READ_TIMING := $(SIGNOFF_RUNS)/sukhona_fc_1100/timing/func
MASK_READ_LIBS := $(SLOW_CELL_LIBS) $(MASK_READ_WALKER_VIEWS)/walker_slow.lib

.PHONY: mask-read-patch mask-read-route mask-read-final mask-read-signoff mask-read-wiring mask-read-masks \
	mask-read-picture release-1.3-rebuild

mask-read-patch: $(MASK_READ_PATCH)/edits.tcl

$(MASK_READ_BUILD)/stamps/patch: $(MASK_READ_BUILD)/synth/sukhona_fc.v FORCE
	$(call content_stamp,$(MASK_READ_BUILD)/synth/sukhona_fc.v $(MASK_READ_BASE)/final.v \
		$(MASK_READ_BASE)/final.def $(MASK_READ_TIMING)/SS/sta.tsv $(MASK_READ_TIMING)/FF/sta.tsv \
		eco/mask_read/spare_patch.py eco/mask_read/patterns.py eco/netlist_patch.py flow/spare_cluster.csv \
		tests/cases/mask_read_patterns.json)

$(MASK_READ_PATCH)/edits.tcl: $(MASK_READ_BUILD)/stamps/patch
	@mkdir -p $(@D)
	python3 eco/mask_read/patterns.py $(@D)/patterns.json
	cmp tests/cases/mask_read_patterns.json $(@D)/patterns.json
	python3 eco/mask_read/spare_patch.py --old $(MASK_READ_BASE)/final.v \
		--reference $(MASK_READ_BUILD)/synth/sukhona_fc.v --def $(MASK_READ_BASE)/final.def \
		--liberty $(MASK_READ_LIBS) --cluster flow/spare_cluster.csv \
		--setup-timing $(MASK_READ_TIMING)/SS/sta.tsv --hold-timing $(MASK_READ_TIMING)/FF/sta.tsv \
		--assignments tests/cases/mask_read_patterns.json --edits $@.new --nets $(@D)/nets.txt \
		--report $(@D)/patch.json > $(@D)/patch.log 2>&1 || (cat $(@D)/patch.log; exit 1)
	@cat $(@D)/patch.log
	mv $@.new $@

# EDIT AND ROUTE
# The edits go into release 1.3's final DEF, and the changed nets lose their
# wiring. They are routed in a scratch session in which every other net,
# clock nets included, is held as special wiring, and their wiring is then
# spliced into the edited DEF.
MASK_READ_ROUTE := $(MASK_READ_BUILD)/route
MASK_READ_LEFS := $(TECH_LEF_FILE) $(CELL_LEFS) $(MASK_READ_WALKER_VIEWS)/walker.lef

mask-read-route: $(MASK_READ_ROUTE)/final.def

$(MASK_READ_BUILD)/stamps/route: $(MASK_READ_PATCH)/edits.tcl FORCE
	$(call content_stamp,$(MASK_READ_PATCH)/edits.tcl $(MASK_READ_PATCH)/nets.txt $(MASK_READ_BASE)/final.def \
		eco/mask_read/edit.tcl eco/mask_read/route.tcl eco/mask_read/held_nets.py)

$(MASK_READ_ROUTE)/final.def: $(MASK_READ_BUILD)/stamps/route
	@mkdir -p $(@D)
	LEFS="$(MASK_READ_LEFS)" START_DEF=$(MASK_READ_BASE)/final.def EDITS=$(MASK_READ_PATCH)/edits.tcl \
		NETS=$(MASK_READ_PATCH)/nets.txt OUT_DEF=$(@D)/edited.def \
		$(LAYOUT) eco/mask_read/edit.tcl > $(@D)/edit.log 2>&1 || (tail -20 $(@D)/edit.log; exit 1)
	@grep -E "^edit.tcl:" $(@D)/edit.log
	python3 eco/mask_read/held_nets.py hold $(@D)/edited.def --nets $(MASK_READ_PATCH)/nets.txt \
		--lef $(TECH_LEF_FILE) --out $(@D)/scratch.def
	LEFS="$(MASK_READ_LEFS)" DEF=$(@D)/scratch.def OUT_DEF=$(@D)/routed.def REPORTS=$(@D) \
		SIGNAL_LAYERS=M2-M7 LAYER_RESERVE="M2-M7 0.25" \
		$(LAYOUT) eco/mask_read/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	@grep -E "^route.tcl:|GRT-9038|Number of violations" $(@D)/route.log | tail -3
	@! grep -q "Number of violations = [1-9]" <(grep "Number of violations" $(@D)/route.log | tail -1) \
		|| { echo "mask-read-route: detailed routing left violations"; exit 1; }
	python3 eco/mask_read/held_nets.py splice $(@D)/edited.def --routed $(@D)/routed.def \
		--nets $(MASK_READ_PATCH)/nets.txt --out $@.new
	mv $@.new $@

# FINAL
# Final DEF, database and netlist from the spliced DEF, and the GDS with
# release 1.3's walker GDS merged unchanged, in a flow folder of its own.
MASK_READ_FLOW := $(MASK_READ_BUILD)/flow
MASK_READ_RESULTS := $(MASK_READ_FLOW)/results/asap7/sukhona_fc/base
mask_read_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/sukhona_fc/grade_1100.mk) WORK_HOME=$(abspath $(MASK_READ_FLOW)) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" WALKER_LEF=$(abspath $(MASK_READ_WALKER_VIEWS)/walker.lef) \
	WALKER_SLOW_LIB=$(abspath $(MASK_READ_WALKER_VIEWS)/walker_slow.lib) \
	WALKER_FAST_LIB=$(abspath $(MASK_READ_WALKER_VIEWS)/walker_fast.lib) \
	ADDITIONAL_GDS=$(abspath $(MASK_READ_BASE_WALKER)/final.gds) SPARES=1

mask-read-final: $(MASK_READ_BUILD)/final.def

$(MASK_READ_BUILD)/stamps/final: $(MASK_READ_ROUTE)/final.def FORCE
	$(call content_stamp,$(MASK_READ_ROUTE)/final.def $(MASK_READ_BASE_WALKER)/final.gds eco/mask_read/final.tcl)

$(MASK_READ_BUILD)/final.def: $(MASK_READ_BUILD)/stamps/final
	@mkdir -p $(MASK_READ_RESULTS) $(MASK_READ_FLOW)/floorplan $(MASK_READ_FLOW)/logs/asap7/sukhona_fc/base
	cp $(MASK_READ_BASE)/floorplan/floorplan.mk $(MASK_READ_FLOW)/floorplan/floorplan.mk
	LEFS="$(MASK_READ_LEFS)" DEF=$(MASK_READ_ROUTE)/final.def OUT_DB=$(MASK_READ_RESULTS)/6_final.odb \
		OUT_DEF=$(MASK_READ_RESULTS)/6_final.def OUT_NETLIST=$(MASK_READ_RESULTS)/6_final.v \
		$(LAYOUT) eco/mask_read/final.tcl > $(MASK_READ_BUILD)/final.log 2>&1 \
		|| (tail -20 $(MASK_READ_BUILD)/final.log; exit 1)
	$(mask_read_orfs) do-gds
	cp $(MASK_READ_RESULTS)/6_final.gds $(MASK_READ_BUILD)/final.gds
	cp $(MASK_READ_RESULTS)/6_final.v $(MASK_READ_BUILD)/final.v
	cp $(MASK_READ_RESULTS)/6_final.def $@

# RELEASE 1.3 REBUILD
# The walker and top of release 1.3 as handed off, whose masks the change of
# release 1.4 was made for, against their checksums from run s-6 (written by
# release_checksums.py, GDS streams with their dates blanked). That top was
# repaired against the 1.0 GHz flow constraints after its clock tree, and
# this tree lays it out with its own, so the target passes at commit e0e2a49
# and is not a step of make signoff.
.PHONY: release-1.3-rebuild
release-1.3-rebuild:
	python3 scripts/release_checksums.py check --sums tests/cases/release_1_3.sha256 \
		walker_1100.def=$(MASK_READ_BASE_WALKER)/final.def walker_1100.v=$(MASK_READ_BASE_WALKER)/final.v \
		walker_1100.gds=$(MASK_READ_BASE_WALKER)/final.gds sukhona_fc_1100.def=$(MASK_READ_BASE)/final.def \
		sukhona_fc_1100.v=$(MASK_READ_BASE)/final.v sukhona_fc_1100.gds=$(MASK_READ_BASE)/final.gds

# SIGN-OFF OF THE CHANGED TOP
# The goal on rerouted nets is the change's own net list, so the run first
# sees that the committed bound still counts that list.
MASK_READ_SIGNOFF := $(SIGNOFF_RUNS)/sukhona_fc_1100_eco
MASK_READ_CHECKS := build/own_checks_mask_read

# M1 EXCEPTIONS OF THE FROZEN CHECK
# The list is committed with the configuration, so the sign-off run first
# sees that it is still the one that the mapping and the routed change give.
MASK_READ_EXCEPT := signoff/sukhona_fc_1100_eco_frozen.toml
MASK_READ_EXCEPT_FLAGS = --nets $(MASK_READ_PATCH)/nets.txt --start $(MASK_READ_BASE)/final.def \
	--final $(MASK_READ_BUILD)/final.def

.PHONY: mask-read-except mask-read-except-update
mask-read-except: $(MASK_READ_BUILD)/final.def
	python3 eco/mask_read/frozen_except.py $(MASK_READ_EXCEPT_FLAGS) --out $(MASK_READ_BUILD)/frozen_except.toml
	diff -u $(MASK_READ_EXCEPT) $(MASK_READ_BUILD)/frozen_except.toml \
		|| { echo "mask-read-except: $(MASK_READ_EXCEPT) is not the list of the routed change"; exit 1; }

mask-read-except-update: $(MASK_READ_BUILD)/final.def
	python3 eco/mask_read/frozen_except.py $(MASK_READ_EXCEPT_FLAGS) --out $(MASK_READ_EXCEPT)

mask-read-signoff: mask-read-except
	@listed=$$(grep -c . $(MASK_READ_PATCH)/nets.txt); \
	bound=$$(python3 -c "import sys, tomllib; goals = tomllib.load(open(sys.argv[1], 'rb'))['goal']; \
		print([goal['max'] for goal in goals if goal['figure'] == 'nets_rerouted'][0])" $(MASK_READ_CONFIG)); \
	echo "mask-read-signoff: $$listed nets in the change's list, nets_rerouted bound $$bound"; \
	[ "$$listed" = "$$bound" ] || { echo "mask-read-signoff: the bound is not the list's length"; exit 1; }
	$(SIGNOFF) run $(MASK_READ_CONFIG) $(SIGNOFF_FLAGS)

# OWN CHECKS ON THE CHANGED TOP
# As on release 1.3's top, on the netlist and wires that were signed off.
.PHONY: mask-read-scan-shift mask-read-four-state mask-read-flat-timing mask-read-spine-arrival \
	mask-read-ir-total mask-read-targets mask-read-views mask-read-views-compare

mask-read-scan-shift:
	$(MAKE) --no-print-directory top-scan-shift GRADE=1100 TOP_GATE_NETLIST=$(MASK_READ_SIGNOFF)/layout/final.v \
		WALKER_GATE_NETLIST=$(SIGNOFF_RUNS)/walker_1100/layout/final.v GATE_RUNS=$(MASK_READ_CHECKS)/gate

mask-read-four-state: $(MASK_READ_COPY)/.patched
	$(MAKE) --no-print-directory top-four-state GRADE=1100 TOP_GATE_NETLIST=$(MASK_READ_SIGNOFF)/layout/final.v \
		FOUR_STATE_TB=$(MASK_READ_COPY)/tb/four_state_tb.sv \
		WALKER_GATE_NETLIST=$(SIGNOFF_RUNS)/walker_1100/layout/final.v GATE_RUNS=$(MASK_READ_CHECKS)/gate

mask-read-flat-timing:
	$(MAKE) --no-print-directory flat-timing GRADE=1100 TOP_SIGNOFF=$(MASK_READ_SIGNOFF) OWN_CHECKS=$(MASK_READ_CHECKS)

mask-read-spine-arrival:
	$(MAKE) --no-print-directory spine-arrival GRADE=1100 TOP_SIGNOFF=$(MASK_READ_SIGNOFF) OWN_CHECKS=$(MASK_READ_CHECKS)

mask-read-ir-total:
	$(MAKE) --no-print-directory ir-total GRADE=1100 TOP_SIGNOFF=$(MASK_READ_SIGNOFF)

mask-read-targets:
	$(MAKE) --no-print-directory targets GRADE=1100 TOP_SIGNOFF=$(MASK_READ_SIGNOFF) \
		SPARE_USED=$(MASK_READ_PATCH)/patch.json SPARE_MAP_CHECK=$(MASK_READ_CHECKS)/spare_maps

# HAND-OFF VIEWS OF THE CHANGED TOP
# In a folder of their own, beside release 1.3's walker views, since an
# integrator's LVS against release 1.3's netlist would fail on the rewired
# spares.
MASK_READ_VIEWS := build/views_mask_read

mask-read-views: $(MASK_READ_BUILD)/final.def
	$(MAKE) --no-print-directory level-views GRADE=1100 VIEWS=$(MASK_READ_VIEWS) \
		VIEWS_TOP_DB=$(MASK_READ_RESULTS)/6_final.odb VIEWS_TOP_NETLIST=$(MASK_READ_BUILD)/final.v \
		VIEWS_TOP_GDS=$(MASK_READ_BUILD)/final.gds

mask-read-views-compare:
	$(MAKE) --no-print-directory views-compare GRADE=1100 VIEWS=$(MASK_READ_VIEWS) \
		VIEWS_TOP_DB=$(MASK_READ_RESULTS)/6_final.odb TOP_SIGNOFF=$(MASK_READ_SIGNOFF)

# UNCHANGED WIRING AND CHANGED MASKS
# Every net outside the change's list keeps its wiring, pins and cells as in
# release 1.3's DEF. The GDS layers that differ from release 1.3's are the
# masks to make again, and only M2 to M7 and V1 to V6 may differ. The walker
# inside the top must equal release 1.3's walker and its own GDS.
MASK_READ_LAYERS := M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
PYTHON_EXE ?= python3

mask-read-wiring: $(MASK_READ_BUILD)/final.def
	python3 scripts/wiring_compare.py $(MASK_READ_BASE)/final.def $(MASK_READ_BUILD)/final.def \
		--nets $(MASK_READ_PATCH)/nets.txt

mask-read-masks: $(MASK_READ_BUILD)/final.def
	$(PYTHON_EXE) scripts/mask_changes.py $(MASK_READ_BASE)/final.gds $(MASK_READ_BUILD)/final.gds \
		--allow $(MASK_READ_LAYERS) --same-cell walker --cell-source walker=$(MASK_READ_BASE_WALKER)/final.gds \
		--threads $(THREADS)

# PICTURE
# The south region with the spares that the change uses, labelled by
# cluster.
mask-read-picture: $(MASK_READ_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(MASK_READ_LEFS)" DEF=$(MASK_READ_BUILD)/final.def \
		HIGHLIGHT="$$(python3 -c "import json, sys; print(' '.join(gate['spare'] for gate in \
			json.load(open(sys.argv[1]))['gates']))" $(MASK_READ_PATCH)/patch.json)" \
		LABELS='^spare_c([0-9]+)_' HIDE='Shape Types/Routing/*' AREA='200 0 246 40' \
		IMAGE=doc/images/sukhona_fc_1100_eco_south.png RESOLUTION=0.04 openroad -no_init -exit scripts/layout_picture.tcl
