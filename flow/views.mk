VIEWS := build/views$(GRADE_SUFFIX)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# FINAL DATABASES
VIEWS_WALKER_DB ?= $(WALKER_BUILD)/results/asap7/walker/eco/6_final.odb
VIEWS_WALKER_NETLIST ?= $(WALKER_BUILD)/final.v
VIEWS_WALKER_GDS ?= $(WALKER_BUILD)/final.gds
VIEWS_TOP_DB ?= $(TOP_BUILD)/results/asap7/sukhona_fc/eco/6_final.odb
VIEWS_TOP_NETLIST ?= $(TOP_BUILD)/final.v
VIEWS_TOP_GDS ?= $(TOP_BUILD)/final.gds
VIEWS_WALKER_INSERTION ?= $(WALKER_BUILD)/reports/clock_insertion.json

# The timing models leave the driving cell out, because the model would count
# it into every arc from the clock pin.
VIEWS_WALKER_SDC ?= $(WALKER_CONSTRAINTS)_views.sdc
VIEWS_TOP_SDC ?= $(TOP_CONSTRAINTS)_views.sdc

WALKER_VIEWS_OUT := $(VIEWS)/walker
TOP_VIEWS_OUT := $(VIEWS)/sukhona_fc
WALKER_HANDOFF := $(addprefix $(WALKER_VIEWS_OUT)/walker,.gds .lef .v .spef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).sdc)))
TOP_HANDOFF := $(addprefix $(TOP_VIEWS_OUT)/sukhona_fc,.gds .lef .v .spef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).sdc)))

# $(call view_session,script,log,settings)
view_session = @mkdir -p $(dir $(2)); $(3) FLOW_HOME=$(FLOW_HOME) $(LAYOUT) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

.PHONY: views level-views views-compare

# Both grades, each in its own folder, and the 1.1 top beside release 1.0.
views:
	$(MAKE) --no-print-directory level-views eco-views
	$(MAKE) --no-print-directory level-views GRADE=1100

level-views: $(WALKER_HANDOFF) $(TOP_HANDOFF)
	python3 scripts/check_abstract.py --walker $(WALKER_VIEWS_OUT)/walker.lef --top $(TOP_VIEWS_OUT)/sukhona_fc.lef
	@ls -l $(WALKER_HANDOFF) $(TOP_HANDOFF)

# LAYOUT AND NETLIST
$(WALKER_VIEWS_OUT)/walker.gds: $(VIEWS_WALKER_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(WALKER_VIEWS_OUT)/walker.v: $(VIEWS_WALKER_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS_OUT)/sukhona_fc.gds: $(VIEWS_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS_OUT)/sukhona_fc.v: $(VIEWS_TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACTS
# The walker joins the top on its M6 straps, and the top the chip on M9.
$(WALKER_VIEWS_OUT)/walker.lef: $(VIEWS_WALKER_DB) flow/views/abstract.tcl
	$(call view_session,flow/views/abstract.tcl,$(WALKER_VIEWS_OUT)/logs/lef.log,\
		DB=$< SUPPLY_LAYER=M6 LEF=$@)

$(TOP_VIEWS_OUT)/sukhona_fc.lef: $(VIEWS_TOP_DB) flow/views/abstract.tcl
	$(call view_session,flow/views/abstract.tcl,$(TOP_VIEWS_OUT)/logs/lef.log,\
		DB=$< SUPPLY_LAYER=M9 LEF=$@)

# PARASITICS
# The libraries are read ahead of the extraction, as in the session that
# writes the top's walker views, because its result depends on them: on the
# walker's own final database the clock tree came out 10 ps slower with them.
$(WALKER_VIEWS_OUT)/walker.spef: $(VIEWS_WALKER_DB) flow/views/parasitics.tcl
	$(call view_session,flow/views/parasitics.tcl,$(WALKER_VIEWS_OUT)/logs/spef.log,\
		LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" DB=$< SPEF=$@)

$(TOP_VIEWS_OUT)/sukhona_fc.spef: $(VIEWS_TOP_DB) $(WALKER_VIEWS_OUT)/walker_SS.lib flow/views/parasitics.tcl
	$(call view_session,flow/views/parasitics.tcl,$(TOP_VIEWS_OUT)/logs/spef.log,\
		LIBS="$(SLOW_CELL_LIBS) $(WALKER_VIEWS_OUT)/walker_SS.lib" DB=$< SPEF=$@)

# TIMING MODELS
# One corner a session, clock propagated, extracted wires. The top's model
# takes each walker by the walker's model at the same corner.
$(WALKER_VIEWS_OUT)/walker_%.lib: $(WALKER_VIEWS_OUT)/walker.spef $(VIEWS_WALKER_SDC) $(WALKER_CONSTRAINTS).sdc \
		flow/views/timing_model.tcl
	$(call view_session,flow/views/timing_model.tcl,$(WALKER_VIEWS_OUT)/logs/lib_$*.log,\
		LIBS="$(call asap7_cells,$*) $(MACRO_LIBS)" DB=$(VIEWS_WALKER_DB) SPEF=$< SDC=$(VIEWS_WALKER_SDC) \
		CELL=walker LIBRARY=walker_$* VIEW=$@)

$(TOP_VIEWS_OUT)/sukhona_fc_%.lib: $(TOP_VIEWS_OUT)/sukhona_fc.spef $(WALKER_VIEWS_OUT)/walker_%.lib \
		$(VIEWS_TOP_SDC) $(TOP_CONSTRAINTS).sdc flow/views/timing_model.tcl
	$(call view_session,flow/views/timing_model.tcl,$(TOP_VIEWS_OUT)/logs/lib_$*.log,\
		LIBS="$(call asap7_cells,$*) $(WALKER_VIEWS_OUT)/walker_$*.lib" DB=$(VIEWS_TOP_DB) SPEF=$< \
		SDC=$(VIEWS_TOP_SDC) CELL=sukhona_fc LIBRARY=sukhona_fc_$* VIEW=$@)

# CONSTRAINTS
# Each mode's constraints as sign-off reads them at each corner, with the
# port budgets counted from a register of this layout.
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(firstword $(subst _, ,$(1)))

$(WALKER_VIEWS_OUT)/walker_%.sdc: $(WALKER_VIEWS_OUT)/walker.spef $(WALKER_CONSTRAINTS).sdc \
		$(WALKER_CONSTRAINTS)_func.sdc $(WALKER_CONSTRAINTS)_shift.sdc flow/views/constraints.tcl
	$(call view_session,flow/views/constraints.tcl,$(WALKER_VIEWS_OUT)/logs/sdc_$*.log,\
		LIBS="$(call asap7_cells,$(call view_corner,$*)) $(MACRO_LIBS)" DB=$(VIEWS_WALKER_DB) SPEF=$< \
		SDC=$(WALKER_CONSTRAINTS)_$(call view_mode,$*).sdc OUT=$@)

$(TOP_VIEWS_OUT)/sukhona_fc_%.sdc: $(TOP_VIEWS_OUT)/sukhona_fc.spef \
		$(foreach corner,$(VIEW_CORNERS),$(WALKER_VIEWS_OUT)/walker_$(corner).lib) $(TOP_CONSTRAINTS).sdc \
		$(TOP_CONSTRAINTS)_func.sdc $(TOP_CONSTRAINTS)_shift.sdc flow/views/constraints.tcl
	$(call view_session,flow/views/constraints.tcl,$(TOP_VIEWS_OUT)/logs/sdc_$*.log,\
		LIBS="$(call asap7_cells,$(call view_corner,$*)) $(WALKER_VIEWS_OUT)/walker_$(call view_corner,$*).lib" \
		DB=$(VIEWS_TOP_DB) SPEF=$< SDC=$(TOP_CONSTRAINTS)_$(call view_mode,$*).sdc OUT=$@)

# LIBERTY AGAINST SIGN-OFF
# Each model is timed alone under the port constraints that sign-off wrote
# for its level, mode func, at the same corner, and its port slacks are set
# beside sign-off's. The layout is timed the same way twice, on sign-off's
# wires and on the extraction that the models were written from, which
# tells the session's own share of a difference from the extraction's.
COMPARE := $(VIEWS)/compare

# Each level's sign-off read its own libraries: the SRAMs' views at the
# walker, and at the top the walker models that the top's flow wrote.
SIGNOFF_WALKER_VIEWS ?= $(WALKER_VIEWS)
walker_signoff_libs = $(call asap7_cells,$(1)) $(MACRO_LIBS)
top_signoff_libs = $(call asap7_cells,$(1)) $(MACRO_LIBS) \
	$(SIGNOFF_WALKER_VIEWS)/walker_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib

# $(call compare_level,level,sign-off run,database,corner,sign-off libraries,own libraries)
define compare_level
	@mkdir -p $(COMPARE)/$(1)_$(4)
	$(call view_session,flow/views/references.tcl,$(COMPARE)/$(1)_$(4)/references.log,\
		LIBS="$(5)" DB=$(3) SPEF=$(2)/parasitics/$(4).spef SDC=$(2)/timing/func/$(4)/effective.sdc \
		OUT=$(COMPARE)/$(1)_$(4)/references.tsv)
	python3 scripts/compare_views.py prepare --liberty $(VIEWS)/$(1)/$(1)_$(4).lib \
		--sdc $(2)/timing/func/$(4)/effective.sdc --references $(COMPARE)/$(1)_$(4)/references.tsv \
		--folder $(COMPARE)/$(1)_$(4)
	$(call view_session,flow/views/port_slacks.tcl,$(COMPARE)/$(1)_$(4)/signoff_wires.log,\
		LIBS="$(5)" DB=$(3) SPEF=$(2)/parasitics/$(4).spef SDC=$(COMPARE)/$(1)_$(4)/ports.sdc \
		OUT=$(COMPARE)/$(1)_$(4)/signoff_wires.tsv)
	$(call view_session,flow/views/port_slacks.tcl,$(COMPARE)/$(1)_$(4)/own_wires.log,\
		LIBS="$(6)" DB=$(3) SPEF=$(VIEWS)/$(1)/$(1).spef SDC=$(COMPARE)/$(1)_$(4)/ports.sdc \
		OUT=$(COMPARE)/$(1)_$(4)/own_wires.tsv)
	$(call view_session,flow/views/port_slacks.tcl,$(COMPARE)/$(1)_$(4)/model.log,\
		LIBS="$(call asap7_cells,$(4)) $(VIEWS)/$(1)/$(1)_$(4).lib" NETLIST=$(COMPARE)/$(1)_$(4)/wrapper.v \
		TOP=$(1)_model SDC=$(COMPARE)/$(1)_$(4)/ports.sdc CLOCK_PIN=u_model/clk OUT=$(COMPARE)/$(1)_$(4)/model.tsv)
	python3 scripts/compare_views.py table --level $(1) --corner $(4) --signoff $(2) \
		--liberty $(VIEWS)/$(1)/$(1)_$(4).lib --signoff-wires $(COMPARE)/$(1)_$(4)/signoff_wires.tsv \
		--own-wires $(COMPARE)/$(1)_$(4)/own_wires.tsv --model $(COMPARE)/$(1)_$(4)/model.tsv \
		$(if $(filter walker,$(1)),--insertion $(VIEWS_WALKER_INSERTION)) \
		--out $(VIEWS)/$(1)/liberty_vs_signoff_$(4).txt > /dev/null
endef

views-compare: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/walker/liberty_vs_signoff_$(corner).txt \
	$(VIEWS)/sukhona_fc/liberty_vs_signoff_$(corner).txt)
	@cat $^

$(VIEWS)/walker/liberty_vs_signoff_%.txt: $(WALKER_VIEWS_OUT)/walker_%.lib $(WALKER_SIGNOFF)/report.json \
		scripts/compare_views.py flow/views/references.tcl flow/views/port_slacks.tcl
	$(call compare_level,walker,$(WALKER_SIGNOFF),$(VIEWS_WALKER_DB),$*,\
		$(call walker_signoff_libs,$*),$(call asap7_cells,$*) $(MACRO_LIBS))

$(VIEWS)/sukhona_fc/liberty_vs_signoff_%.txt: $(TOP_VIEWS_OUT)/sukhona_fc_%.lib $(TOP_SIGNOFF)/report.json \
		scripts/compare_views.py flow/views/references.tcl flow/views/port_slacks.tcl
	$(call compare_level,sukhona_fc,$(TOP_SIGNOFF),$(VIEWS_TOP_DB),$*,\
		$(call top_signoff_libs,$*),$(call asap7_cells,$*) $(WALKER_VIEWS_OUT)/walker_$*.lib)
