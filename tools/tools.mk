# SYNTHESIS
# $(call synthesize,top,sources,sdc,netlist,reports,stages)
synthesize = gatesyn --run-record $(5)/record.json tools/synth.tcl -top $(1) -reset rst_n \
	-sources "$(2)" -libraries "$(SYNTH_LIBRARIES)" -sdc $(3) -netlist $(4) -reports $(5) \
	-stages $(6) -threads $(THREADS)

# LAYOUT
OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# $(call prove_equal,top,sources,netlist,folder,stages,held inputs,dropped outputs)
prove_equal = python3 tools/equiv.py --top $(1) --sources $(2) --netlist $(3) --folder $(4) \
	--hints $(5) --hold $(6) --drop $(7) --libraries $(EQUIV_LIBRARIES) --threads $(THREADS)

# FOUR-STATE SIMULATION
# $(call simulate_four_state,file list,top,plusargs,seed); the kit's sequential
# cell file supplies the clock gate cell that the RTL instantiates.
simulate_four_state = poppy sim --timescale 1ns/1ps -f $(1) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	--top $(2) $(3) --seed $(4)

# NETLIST SIMULATION
# $(call simulate_netlist,file list,top,plusargs,seed); registers start at X,
# and the cell models' timing paths and checks are off.
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps -f $(1) --top $(2) $(3) --seed $(4) \
	--threads $(THREADS)
