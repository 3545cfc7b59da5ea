include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/walker_1100_flow.sdc
