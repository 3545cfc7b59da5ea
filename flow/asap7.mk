ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7)/lib/NLDM

# CELL LIBRARIES
# LVT comes first and gives the flops, clock buffers and taps; RVT is read for
# the clock gate cell alone.
ASAP7_VTS := LVT SLVT RVT
asap7_cells = $(foreach vt,$(ASAP7_VTS),\
	$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS := $(call asap7_cells,SS)
FAST_CELL_LIBS := $(call asap7_cells,FF)
CELL_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TECH_LEF_FILE := $(ASAP7)/lef/asap7_tech_1x_201209.lef

# SRAMS
# Both have a typical view only, which serves every corner.
MACRO_NAMES := fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(ASAP7_LIBS)/$(name).lib)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(ASAP7)/lef/$(name).lef)

# CELLS BARRED FROM REPAIR
# Besides the platform's list: flops without a scan twin, and RVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
	DHLx* DLLx* *_ASAP7_75t_R
