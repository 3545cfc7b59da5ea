include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/sukhona_fc_1100_flow.sdc
