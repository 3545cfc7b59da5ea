SCAN_BUILD := build/scansim$(GRADE_SUFFIX)
GATE_RUNS ?= $(SCAN_BUILD)/runs
WALKER_GATE_NETLIST ?= $(SCAN_BUILD)/walker_placed.v
TOP_GATE_NETLIST ?= $(SCAN_BUILD)/sukhona_fc_placed.v
GATE_SRAM_MODELS := sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
SIMULATION_SECONDS ?= 1800
# A grade builds the top of release 1.1, so it takes that release's bench.
FOUR_STATE_TB ?= $(if $(GRADE),build/eco/copy/tb/four_state_tb.sv,tb/four_state_tb.sv)

.PHONY: walker-scan-shift top-scan-shift top-four-state

# PLACED NETLISTS
# These are written from the placed databases as they stand, so the targets
# below never run the layout flow.
$(SCAN_BUILD)/walker_placed.v: $(WALKER_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	STAGE=3_place NETLIST=$@ $(walker_layout) flow/save_netlist.tcl > $(@D)/walker_placed.log 2>&1 \
		|| (tail -20 $(@D)/walker_placed.log; exit 1)

$(SCAN_BUILD)/sukhona_fc_placed.v: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	STAGE=3_place NETLIST=$@ $(top_layout) flow/save_netlist.tcl > $(@D)/sukhona_fc_placed.log 2>&1 \
		|| (tail -20 $(@D)/sukhona_fc_placed.log; exit 1)

# CELL MODELS
# The kit models its RVT cells alone. LVT and SLVT cells have the same
# function, so each model file is copied once a flavour under the flavour's
# cell names. empty.v holds the tap, fill and decap cells of a routed netlist.
CELL_MODEL_SOURCES := $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) \
	$(wildcard $(ASAP7)/verilog/stdcell/empty.v)

$(SCAN_BUILD)/cells/models.f: $(CELL_MODEL_SOURCES)
	$(if $(CELL_MODEL_SOURCES),,$(error no cell models in $(ASAP7)/verilog/stdcell))
	@mkdir -p $(@D)
	@for flavour in R L SL; do \
		for model in $^; do \
			copy=$(@D)/$${flavour}_$$(basename $$model); \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy || exit 1; \
			echo $$copy; \
		done; \
	done > $@.new
	@mv $@.new $@

# SCAN SHIFT
# $(call scan_shift,top,netlists,testbench top,folder): the chains are traced
# in the netlist, and the simulation measures each one against its trace.
define scan_shift
@rm -rf $(4)
@mkdir -p $(4)
@python3 scripts/scan_chains.py --top $(1) --netlist $(2) --plusargs $(4)/chains.args \
	| tee $(4)/trace.log; traced=$${PIPESTATUS[0]}; \
	[ -s $(4)/chains.args ] || exit 1; \
	{ cat $(SCAN_BUILD)/cells/models.f; printf '%s\n' $(2) $(GATE_SRAM_MODELS) tb/scan_shift_tb.sv; } \
		> $(4)/files.f; \
	timeout $(SIMULATION_SECONDS) $(call simulate_netlist,$(4)/files.f,$(3),$$(cat $(4)/chains.args),1) \
		> $(4)/shift.log 2>&1; simulated=$$?; \
	grep -E "^(pattern|chain|SCAN)" $(4)/shift.log; \
	grep -q "^SCAN SHIFT PASS$$" $(4)/shift.log || { grep -v -E "^(pattern|chain)" $(4)/shift.log | tail -5; \
		echo "simulation ended with status $$simulated"; simulated=1; }; \
	[ $$traced = 0 ] && [ $$simulated = 0 ]
endef

walker-scan-shift: $(WALKER_GATE_NETLIST) $(SCAN_BUILD)/cells/models.f
	$(call scan_shift,walker,$(WALKER_GATE_NETLIST),walker_scan_shift_tb,$(GATE_RUNS)/walker_scan_shift)

# The top's netlist takes the walker's netlist for its six walker instances.
top-scan-shift: $(TOP_GATE_NETLIST) $(WALKER_GATE_NETLIST) $(SCAN_BUILD)/cells/models.f
	$(call scan_shift,sukhona_fc,$(TOP_GATE_NETLIST) $(WALKER_GATE_NETLIST),sukhona_fc_scan_shift_tb,\
		$(GATE_RUNS)/top_scan_shift)

# FOUR-STATE NETLIST RUN
# Reset at its minimum length from an unknown state, then the memory sweep.
# The control outputs are judged, and tx_data and scan_out are left out.
top-four-state: $(TOP_GATE_NETLIST) $(WALKER_GATE_NETLIST) $(SCAN_BUILD)/cells/models.f $(TOP_PATCHED)
	@rm -rf $(GATE_RUNS)/top_four_state
	@mkdir -p $(GATE_RUNS)/top_four_state
	@{ cat $(SCAN_BUILD)/cells/models.f; \
		printf '%s\n' $(TOP_GATE_NETLIST) $(WALKER_GATE_NETLIST) $(GATE_SRAM_MODELS) $(FOUR_STATE_TB); } \
		> $(GATE_RUNS)/top_four_state/files.f
	@timeout $(SIMULATION_SECONDS) $(call simulate_netlist,$(GATE_RUNS)/top_four_state/files.f,four_state_tb,,1) \
		> $(GATE_RUNS)/top_four_state/run.log 2>&1; simulated=$$?; \
	grep -E "^(after|rst_n|rx_ready|keys|judged|not judged|scan_out|FOUR-STATE)" $(GATE_RUNS)/top_four_state/run.log | head -40; \
	grep -q "^FOUR-STATE PASS$$" $(GATE_RUNS)/top_four_state/run.log \
		|| { grep -E "ERROR|Error|error" $(GATE_RUNS)/top_four_state/run.log | tail -5; \
			echo "simulation ended with status $$simulated"; simulated=1; }; \
	[ $$simulated = 0 ]
