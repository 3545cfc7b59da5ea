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
spare_demand = python3 scripts/spare_demand.py --patch build/eco/patch/patch.json --changed-def build/eco/final.def \
	--base-def build/sukhona_fc/final.def --cluster flow/spare_cluster.csv --liberty $(SLOW_CELL_LIBS) \
	--expect-repair 13 --output $(1)
spare_check = python3 scripts/spare_check.py --level $(1) --def $(2) --cluster flow/spare_cluster.csv

write_spare_doc = python3 scripts/spare_map.py --walker-map $(WALKER_SPARE_MAP) --walker-def $(WALKER_BUILD)/final.def \
	--top-map $(TOP_SPARE_MAP) --top-def $(TOP_BUILD)/final.def --used $(SPARE_USED) --out $(1)

# The spares that release 1.4 uses, from its mapping, which make signoff
# derives before the grade's targets.
SPARE_USED ?= build/mask_read/patch/patch.json

.PHONY: spare-demand spare-maps spare-doc walker-spares spare-check

# TOP SPARE DEMAND
# Release 1.1's netlist difference and repair buffers, mapped onto the
# cluster's kinds. The south region's cluster count is taken from it. The
# ECO's files come from the 1.0 grade's build and are no prerequisites here,
# since with GRADE set the ECO's rules would point at the grade's top.
spare-demand:
	$(call spare_demand,$(SPARE_DEMAND))

spare-maps: $(WALKER_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.def
	$(call spare_plan_walker,$(WALKER_SPARE_MAP))
	$(call spare_plan_top,$(TOP_SPARE_MAP))

# doc/spare_map.rst lists each cluster's planned and placed centre, from
# the final layouts.
spare-doc:
	$(call write_spare_doc,doc/spare_map.rst)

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
	$(call spare_demand,$(SPARE_MAP_CHECK)/spare_demand.json)
	diff $(SPARE_DEMAND) $(SPARE_MAP_CHECK)/spare_demand.json
	$(call spare_plan_walker,$(SPARE_MAP_CHECK)/walker.csv)
	$(call spare_plan_top,$(SPARE_MAP_CHECK)/sukhona_fc.csv)
	diff $(WALKER_SPARE_MAP) $(SPARE_MAP_CHECK)/walker.csv
	diff $(TOP_SPARE_MAP) $(SPARE_MAP_CHECK)/sukhona_fc.csv
	$(call write_spare_doc,$(SPARE_MAP_CHECK)/spare_map.rst)
	diff doc/spare_map.rst $(SPARE_MAP_CHECK)/spare_map.rst
	$(call spare_check,walker,$(WALKER_SIGNOFF)/layout/final.def) --lef $(SPARE_LEFS) $(MACRO_LEFS) \
		--map $(WALKER_SPARE_MAP) --max-distance 20
	$(call spare_check,top,$(TOP_SIGNOFF)/layout/final.def) --lef $(SPARE_LEFS) $(WALKER_LEF) --used $(SPARE_USED) \
		--map $(TOP_SPARE_MAP)

# RELEASE 1.2 REBUILD
# Both grade levels built without spares against release 1.2's own build,
# byte for byte, from the checksums that release_checksums.py wrote from the
# final layouts and netlists of release run s-5. Release 1.2's top was
# repaired against the 1.0 GHz flow constraints after its clock tree, and
# this tree lays it out with its own, so the target passes at commit e0e2a49
# and is not a step of make signoff.
RELEASE_1_2_WALKER := build/walker_1100_base
RELEASE_1_2_TOP := build/sukhona_fc_1100_base

.PHONY: release-1.2-rebuild
release-1.2-rebuild:
	$(MAKE) --no-print-directory walker-final top-final GRADE=1100 SPARES=0
	python3 scripts/release_checksums.py check --sums tests/cases/release_1_2.sha256 \
		walker_1100.def=$(RELEASE_1_2_WALKER)/final.def walker_1100.v=$(RELEASE_1_2_WALKER)/final.v \
		sukhona_fc_1100.def=$(RELEASE_1_2_TOP)/final.def sukhona_fc_1100.v=$(RELEASE_1_2_TOP)/final.v
