SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include flow/walker.mk
include flow/sukhona_fc.mk
include flow/scan_sim.mk
include flow/own_checks.mk
include flow/spares.mk
include flow/views.mk
include eco/eco.mk
include eco/mask_read/mask_read.mk
include flow/triage.mk
include murphi/model.mk

PYTHON ?= python3
SIGNOFF ?= signoff

# TEST CASES
# The committed cases are regenerated into build/ and must be identical. The
# ECO patterns, the mask read patterns and the release checksums have
# generators of their own.
.PHONY: cases check-cases
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases
	diff -r -x eco_patterns.json -x mask_read_patterns.json -x release_1_2.sha256 -x release_1_3.sha256 \
		tests/cases build/cases

# FUNCTION
.PHONY: bench-walker bench-top
# Coverage and mutants of the 1.0 top run in its full sign-off in make
# signoff. CI takes them from release 1.4's bench on the patched copy.
bench-top:
	$(SIGNOFF) run signoff/sukhona_fc.toml --only lock,design,bench --out build/ci/bench_top

bench-walker:
	$(SIGNOFF) run signoff/walker.toml --only lock,design,bench,coverage,mutants --out build/ci/bench_walker

# The 1.1 GHz grade runs the 1.1 bench at its own clock. Coverage and mutants
# stay with the 1.1 top, which has the same RTL.
.PHONY: bench-1100
bench-1100: build/eco/copy/.patched
	$(SIGNOFF) run signoff/walker_1100.toml --only lock,design,bench --out build/ci/bench_walker_1100
	$(SIGNOFF) run signoff/sukhona_fc_1100.toml --only lock,design,bench --out build/ci/bench_top_1100

# CONTINUOUS INTEGRATION
.PHONY: ci
# The top's checks take the walker's views from its placed database, so that
# CI stops at placement at both levels. Release 1.4's bench, with coverage
# and mutants, stands in for those of release 1.0 and release 1.1, which it
# patches further and which the full sign-offs in make signoff run.
ci: check-cases proofs bench-top bench-mask-read bench-walker bench-1100 walker-ci walker-early
	$(MAKE) --no-print-directory top-check top-early WALKER_DB=$(WALKER_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory ci-1100

# The 1.1 GHz walker through placement with its spares, and the grade's top
# on its synthesized netlist.
.PHONY: ci-1100
ci-1100:
	$(MAKE) --no-print-directory walker-ci walker-early walker-spares GRADE=1100
	$(MAKE) --no-print-directory top-early-netlist GRADE=1100 WALKER_DB=build/walker_1100/results/asap7/walker/base/3_place.odb

# PROOFS
.PHONY: proofs
proofs:
	cd formal && sby -f --prefix ../build/formal/epoch_tracker epoch_tracker.sby

# PICTURES
# doc/images holds pictures made by this target from the final layouts.
CELL_AND_TECH_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS) $(MACRO_LEFS)
.PHONY: pictures
pictures: build/walker/final.def build/sukhona_fc/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS)" DEF=build/walker/final.def \
		IMAGE=doc/images/walker.png RESOLUTION=0.25 openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS) $(WALKER_LEF)" DEF=build/sukhona_fc/final.def \
		IMAGE=doc/images/sukhona_fc.png RESOLUTION=1.0 openroad -no_init -exit scripts/layout_picture.tcl

# The 1.1 GHz grade, with the spare cells marked and numbered by cluster,
# and the walker's global-route congestion on M2 beside the rule channels.
GRADE_WALKER_LEF := build/sukhona_fc_1100/walker/walker.lef
CONGESTION_1100 := build/walker_1100/congestion
.PHONY: pictures-1100 congestion-map-1100
pictures-1100: build/walker_1100/final.def build/sukhona_fc_1100/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS)" DEF=build/walker_1100/final.def \
		HIGHLIGHT='spare_*' LABELS='^spare_c([0-9]+)_' HIDE='Shape Types/Routing/*' \
		IMAGE=doc/images/walker_1100.png RESOLUTION=0.25 openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS) $(GRADE_WALKER_LEF)" \
		DEF=build/sukhona_fc_1100/final.def IMAGE=doc/images/sukhona_fc_1100.png RESOLUTION=1.0 \
		openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS) $(GRADE_WALKER_LEF)" \
		DEF=build/sukhona_fc_1100/final.def HIGHLIGHT='spare_*' HIDE='Shape Types/Routing/*' \
		AREA='170 0 280 520' IMAGE=doc/images/sukhona_fc_1100_spine.png RESOLUTION=0.25 \
		openroad -no_init -exit scripts/layout_picture.tcl

congestion-map-1100: build/walker_1100/global_route.def
	mkdir -p $(CONGESTION_1100)
	DB=build/walker_1100/results/asap7/walker/base/5_1_grt.odb MAP=$(CONGESTION_1100)/map.csv \
		DEF=$(CONGESTION_1100)/global_route.def REPORT=$(CONGESTION_1100)/rule_channels.rpt \
		ADJUSTMENTS=flow/walker/global_route.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
		$(LAYOUT) scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_AND_TECH_LEFS)" DEF=$(CONGESTION_1100)/global_route.def \
		MAP=$(CONGESTION_1100)/map.csv LAYER=M2 IMAGE=doc/images/walker_1100_congestion_m2.png \
		RESOLUTION=0.25 openroad -no_init -exit scripts/congestion_map.tcl

# FOUR-STATE RUNS
# The bench's reset and configuration runs in a four-state simulator, where an
# unknown control output after reset fails the bench's own checks.
FOUR_STATE_BUILD ?= build/four_state

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(FOUR_STATE_BUILD)
	$(PYTHON) -c "import json; d = json.load(open('designs/sukhona_fc.json')); \
		print('\n'.join(d['files'] + ['sim/fakeram_256x64.sv', 'sim/fakeram7_64x256.sv'] + d['bench']['files']))" \
		> $(FOUR_STATE_BUILD)/files.f
	$(call simulate_four_state,$(FOUR_STATE_BUILD)/files.f,sukhona_fc_tb,+test=reset +seed=3 +period_ns=1,1)
	$(call simulate_four_state,$(FOUR_STATE_BUILD)/files.f,sukhona_fc_tb,+test=config +period_ns=1,1)
