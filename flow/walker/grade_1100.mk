include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/walker_1100_flow.sdc

# PLACEMENT
# At 909 ps the logic in the rule channels takes more area, and the first
# global route left one M2 edge at the pin edge of a rule SRAM over its
# adjusted capacity (run w1100-grt-2), so cells are spread a little more.
export PLACE_DENSITY = 0.56
