SIGNOFF ?= signoff
SIGNOFF_RUNS ?= build/signoff
WALKER_SIGNOFF ?= $(SIGNOFF_RUNS)/walker$(GRADE_SUFFIX)
TOP_SIGNOFF ?= $(SIGNOFF_RUNS)/sukhona_fc$(GRADE_SUFFIX)
OWN_CHECKS ?= build/own_checks$(GRADE_SUFFIX)

.PHONY: flat-timing ir-total targets walker-signoff top-signoff signoff

# FLAT TIMING
# Both final netlists with their extracted wires, every mode at both corners,
# one corner a session.
FLAT_TIMING := $(OWN_CHECKS)/flat_timing

flat-timing:
	@mkdir -p $(FLAT_TIMING)
	@status=0; for mode in func shift; do for corner in SS FF; do \
		log=$(FLAT_TIMING)/$$mode.$$corner.log; \
		MODE=$$mode CORNER_NAME=$$corner SDC=$(TOP_CONSTRAINTS)_$$mode.sdc \
			LIBS="$$([ $$corner = SS ] && echo $(SLOW_CELL_LIBS) || echo $(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
			TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v WALKER_NETLIST=$(WALKER_SIGNOFF)/layout/final.v \
			TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef WALKER_SPEF=$(WALKER_SIGNOFF)/parasitics/$$corner.spef \
			TOP_REPORT=$(TOP_SIGNOFF)/report.json TOP_TIMING=$(TOP_SIGNOFF)/timing REPORTS=$(FLAT_TIMING) \
			$(LAYOUT) scripts/flat_timing.tcl > $$log 2>&1; result=$$?; \
		grep -E "^(flat|crossing|clock) " $$log; \
		if [ $$result != 0 ]; then grep -E "^(Error|flat_timing.tcl:)" $$log || tail -5 $$log; status=1; fi; \
	done; done; [ $$status = 0 ]

# SPINE ARRIVAL
# The top's latest and earliest delivery at each walker's request pins and
# its need behind the response pins, from the walker's reference register
# and without uncertainty. The walker port note derives the grade's budgets
# from it. The latest request and the top's need are held to the walker's
# maximum delays at SS, the earliest request to its minimum input delay at FF.
SPINE_ARRIVAL := $(OWN_CHECKS)/spine_arrival

.PHONY: spine-arrival
spine-arrival:
	@mkdir -p $(SPINE_ARRIVAL)
	@status=0; for corner in SS FF; do \
		log=$(SPINE_ARRIVAL)/$$corner.log; \
		CORNER_NAME=$$corner SDC=$(TOP_CONSTRAINTS)_func.sdc \
			BARS="$$([ $$corner = SS ] && echo input_max output_max || echo input_min)" \
			LIBS="$$([ $$corner = SS ] && echo $(SLOW_CELL_LIBS) || echo $(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
			TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v WALKER_NETLIST=$(WALKER_SIGNOFF)/layout/final.v \
			TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef WALKER_SPEF=$(WALKER_SIGNOFF)/parasitics/$$corner.spef \
			TOP_TIMING=$(TOP_SIGNOFF)/timing WALKER_TIMING=$(WALKER_SIGNOFF)/timing \
			$(LAYOUT) scripts/spine_arrival.tcl > $$log 2>&1; result=$$?; \
		grep -E "^spine $$corner (worst|bar) " $$log; \
		if [ $$result != 0 ]; then grep -E "^Error" $$log || tail -5 $$log; status=1; fi; \
	done; [ $$status = 0 ]

# FLOW CLOCK
# Every stage that repairs timing must clock clk at the level's own period:
# the constraints that the clock tree stage reads, the SDC that it and global
# routing write, and what the routed ECO reads.
.PHONY: flow-clock
flow-clock:
	@status=0; \
	walker_settings=$$($(walker_orfs) print-FLOW_SDC | sed -n 's/^FLOW_SDC: //p'); \
	python3 scripts/flow_clock.py --limits signoff/walker$(GRADE_SUFFIX).limits.toml \
		walker/settings=$$walker_settings walker/4_cts=$(WALKER_RESULTS)/4_cts.sdc \
		walker/5_1_grt=$(WALKER_RESULTS)/5_1_grt.sdc walker/eco=$(WALKER_ROUTED_SDC) \
		walker/eco_level=$(WALKER_FLOW_SDC) || status=1; \
	top_settings=$$($(top_orfs) print-TOP_FLOW_SDC | sed -n 's/^TOP_FLOW_SDC: //p'); \
	python3 scripts/flow_clock.py --limits signoff/sukhona_fc$(GRADE_SUFFIX).limits.toml \
		top/settings=$$top_settings top/4_cts=$(TOP_RESULTS)/4_cts.sdc \
		top/5_1_grt=$(TOP_RESULTS)/5_1_grt.sdc top/eco=$(TOP_ROUTED_SDC) || status=1; \
	[ $$status = 0 ]

# IR DROP OF BOTH LEVELS
ir-total:
	python3 scripts/ir_total.py --walker $(WALKER_SIGNOFF) --top $(TOP_SIGNOFF)

# FLOORPLAN TARGETS
# Utilisation at placement start, outlines, channels, pins and the SLVT share,
# on the layouts that were signed off, and the spares where the grade has
# them.
SPARE_CHECKED := $(if $(GRADE),$(filter 1,$(SPARES)))
targets:
	@status=0; \
	python3 scripts/check_floorplan.py --config flow/walker/config.mk $(WALKER_GRADE_SETTINGS) \
		--floorplan $(WALKER_BUILD)/floorplan.def --placed $(WALKER_SIGNOFF)/layout/final.def \
		--lef $(TECH_LEF_FILE) $(CELL_LEFS) $(MACRO_LEFS) || status=1; \
	python3 scripts/check_floorplan.py --level top \
		--config flow/sukhona_fc/config.mk $(TOP_GRADE_SETTINGS) $(TOP_BUILD)/floorplan/floorplan.mk \
		--floorplan $(TOP_BUILD)/floorplan.def --placed $(TOP_SIGNOFF)/layout/final.def \
		--lef $(TECH_LEF_FILE) $(CELL_LEFS) $(WALKER_LEF) || status=1; \
	python3 scripts/slvt_share.py walker=$(WALKER_SIGNOFF)/layout/final.def \
		sukhona_fc=$(TOP_SIGNOFF)/layout/final.def || status=1; \
	$(if $(SPARE_CHECKED),$(MAKE) --no-print-directory spare-check || status=1;) \
	[ $$status = 0 ]

# SIGN-OFF OF EVERY LEVEL
# From the checkout to both GDS, the sign-off command on each level, then
# the project's own checks on what it signed off. Every step runs even where
# an earlier one failed, and the summary gives each step's result.
# SIGNOFF_FLAGS = --release applies the release bars at both levels.
SIGNOFF_FLAGS ?=

walker-signoff:
	$(SIGNOFF) run $(WALKER_CONFIG) $(SIGNOFF_FLAGS)

top-signoff:
	$(SIGNOFF) run $(TOP_CONFIG) $(SIGNOFF_FLAGS)

FINAL_GATE_NETLISTS := WALKER_GATE_NETLIST=$(WALKER_SIGNOFF)/layout/final.v \
	TOP_GATE_NETLIST=$(TOP_SIGNOFF)/layout/final.v GATE_RUNS=$(OWN_CHECKS)/gate

# The 1.0 GHz grade holds the 1.1 ECO top as well.
SIGNOFF_STEPS_1000 := walker-final top-final flow-clock eco-final walker-signoff top-signoff eco-signoff eco-sinks \
	walker-scan-shift top-scan-shift top-four-state flat-timing spine-arrival ir-total targets macro-map-check \
	level-views views-compare eco-scan-shift eco-four-state eco-flat-timing eco-ir-total eco-targets eco-views \
	eco-views-compare
SIGNOFF_STEPS_1100 := walker-final top-final flow-clock walker-signoff top-signoff mask-read-final \
	walker-scan-shift top-scan-shift top-four-state flat-timing spine-arrival ir-total targets macro-map-check \
	level-views views-compare mask-read-wiring mask-read-masks mask-read-except mask-read-signoff \
	mask-read-scan-shift mask-read-four-state mask-read-flat-timing mask-read-spine-arrival mask-read-ir-total \
	mask-read-targets mask-read-views mask-read-views-compare
GRADE_NAME := $(or $(GRADE),1000)

.PHONY: grade-signoff signoff-1000 signoff-1100

# One grade: every step runs even where an earlier one failed, and the
# grade's summary gives each step's result and a level's verdict.
grade-signoff:
	@mkdir -p $(OWN_CHECKS)/logs
	@rm -f $(OWN_CHECKS)/summary
	@for step in $(SIGNOFF_STEPS_$(GRADE_NAME)); do \
		log=$(OWN_CHECKS)/logs/$$step.log; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step $(FINAL_GATE_NETLISTS) 2>&1 | tee $$log; \
		result=$${PIPESTATUS[0]}; \
		verdict=$$(grep -o "^SIGNOFF [A-Z]*" $$log | tail -1); \
		printf '%-5s %-18s %s %s\n' $(GRADE_NAME) $$step "$$([ $$result = 0 ] && echo pass || echo FAIL)" \
			"$$verdict" >> $(OWN_CHECKS)/summary; \
	done
	@echo "SIGN-OFF SUMMARY, GRADE $(GRADE_NAME)"; cat $(OWN_CHECKS)/summary
	@! grep -q FAIL $(OWN_CHECKS)/summary

signoff-1000:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-signoff

signoff-1100:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-signoff GRADE=1100

# Both grades, then every level's verdict from its report.
SIGNOFF_LEVELS := walker sukhona_fc sukhona_fc_eco walker_1100 sukhona_fc_1100 sukhona_fc_1100_eco

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-1000 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-1100 || status=1; \
	echo "SIGN-OFF SUMMARY"; cat build/own_checks/summary build/own_checks_1100/summary; \
	echo "LEVELS"; \
	for level in $(SIGNOFF_LEVELS); do \
		printf '%-16s %s\n' $$level "$$(python3 -c "import json, sys; \
			report = json.load(open(sys.argv[1])); print(report['verdict'], 'release' if report.get('release') else '')" \
			$(SIGNOFF_RUNS)/$$level/report.json 2>/dev/null || echo 'no report')"; \
	done; \
	[ $$status = 0 ]
