SIGNOFF_RUNS ?= build/signoff
TRIAGE_RUNS ?= $(SIGNOFF_RUNS)/walker$(GRADE_SUFFIX) $(SIGNOFF_RUNS)/sukhona_fc$(GRADE_SUFFIX)
TRIAGE_OPTIONS ?=
MAP_BUILD ?= build/macro_map$(GRADE_SUFFIX)
MAP_WALKER_DEF ?= $(WALKER_BUILD)/final.def
MAP_TOP_DEF ?= $(TOP_BUILD)/final.def
MACRO_MAP ?= $(MAP_BUILD)/macro_map.rst

.PHONY: triage macro-map macro-map-check

# TIMING TRIAGE
# A reading aid on the sign-off runs, for example
# make triage TRIAGE_OPTIONS="--mode func --kind internal".
triage:
	python3 scripts/timing_triage.py $(TRIAGE_OPTIONS) $(TRIAGE_RUNS)

# MACRO MAP
# The final DEFs are not prerequisites, so that the map never starts a layout
# run. doc/macro_map.rst is written with make macro-map MACRO_MAP=doc/macro_map.rst.
write_macro_map = python3 scripts/macro_map.py --walker $(MAP_WALKER_DEF) --top $(MAP_TOP_DEF) \
	--lef $(MACRO_LEFS) --out $(1)

macro-map:
	@mkdir -p $(dir $(MACRO_MAP))
	$(call write_macro_map,$(MACRO_MAP))

macro-map-check:
	@mkdir -p $(MAP_BUILD)
	$(call write_macro_map,$(MAP_BUILD)/macro_map.check.rst)
	@diff -u doc/macro_map.rst $(MAP_BUILD)/macro_map.check.rst \
		|| { echo "macro-map-check: doc/macro_map.rst does not match the final layouts"; exit 1; }
