# SPARE MAPS
# The planned cluster places of the grade, generated from its floorplans by
# spare_plan.py and committed. spare-maps writes them again, and the checks
# compare a fresh copy with the committed one.
SPARE_DEMAND := flow/sukhona_fc/spare_demand.json
SPARE_MAP_CHECK := build/spare_maps$(GRADE_SUFFIX)
SPARE_LEFS := $(TECH_LEF_FILE) $(CELL_LEFS)
spare_plan_walker = python3 scripts/spare_plan.py --level walker --floorplan $(WALKER_BUILD)/floorplan.def \
	--lef $(MACRO_LEFS) --out $(1)
spare_plan_top = python3 scripts/spare_plan.py --level top --floorplan $(TOP_BUILD)/floorplan.def \
	--lef $(WALKER_LEF) --demand $(SPARE_DEMAND) --out $(1)
spare_check = python3 scripts/spare_check.py --level $(1) --def $(2) --cluster flow/spare_cluster.csv

.PHONY: spare-maps walker-spares spare-check

spare-maps: $(WALKER_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.def
	$(call spare_plan_walker,$(WALKER_SPARE_MAP))
	$(call spare_plan_top,$(TOP_SPARE_MAP))

# SPARE COUNTS AND REACH
# Every cluster complete, inside the standard-cell area, and every cell of
# the walker within 20 um of a cluster. CI takes the placed walker, and
# sign-off the layouts that it signed off.
walker-spares: $(WALKER_BUILD)/placed.def
	@mkdir -p $(SPARE_MAP_CHECK)
	$(call spare_plan_walker,$(SPARE_MAP_CHECK)/walker.csv)
	diff $(WALKER_SPARE_MAP) $(SPARE_MAP_CHECK)/walker.csv
	$(call spare_check,walker,$(WALKER_BUILD)/placed.def) --lef $(SPARE_LEFS) $(MACRO_LEFS) \
		--map $(WALKER_SPARE_MAP) --max-distance 20

spare-check: $(WALKER_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.def
	@mkdir -p $(SPARE_MAP_CHECK)
	$(call spare_plan_walker,$(SPARE_MAP_CHECK)/walker.csv)
	$(call spare_plan_top,$(SPARE_MAP_CHECK)/sukhona_fc.csv)
	diff $(WALKER_SPARE_MAP) $(SPARE_MAP_CHECK)/walker.csv
	diff $(TOP_SPARE_MAP) $(SPARE_MAP_CHECK)/sukhona_fc.csv
	$(call spare_check,walker,$(WALKER_SIGNOFF)/layout/final.def) --lef $(SPARE_LEFS) $(MACRO_LEFS) \
		--map $(WALKER_SPARE_MAP) --max-distance 20
	$(call spare_check,top,$(TOP_SIGNOFF)/layout/final.def) --lef $(SPARE_LEFS) $(WALKER_LEF) \
		--map $(TOP_SPARE_MAP)

# RELEASE 1.2 REBUILD
# Both grade levels built without spares must equal release 1.2's own build
# byte for byte. release_checksums.py wrote the committed checksums from the
# final layouts and netlists of release run s-5.
RELEASE_1_2_WALKER := build/walker$(GRADE_SUFFIX)_base
RELEASE_1_2_TOP := build/sukhona_fc$(GRADE_SUFFIX)_base

.PHONY: release-1.2-rebuild
release-1.2-rebuild:
	$(MAKE) --no-print-directory walker-final top-final GRADE=1100 SPARES=0
	python3 scripts/release_checksums.py check --sums tests/cases/release_1_2.sha256 \
		walker_1100.def=$(RELEASE_1_2_WALKER)/final.def walker_1100.v=$(RELEASE_1_2_WALKER)/final.v \
		sukhona_fc_1100.def=$(RELEASE_1_2_TOP)/final.def sukhona_fc_1100.v=$(RELEASE_1_2_TOP)/final.v
