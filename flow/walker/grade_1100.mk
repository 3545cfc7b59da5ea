include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/walker_1100_flow.sdc

# PLACEMENT
# At 909 ps the rule channels hold more and larger cells, and the first
# global route left one or two M2 edges beside the rule SRAMs' pin edges
# over their adjusted capacity at densities of 0.60 and 0.56 (runs
# w1100-grt-2 and w1100-grt-4), with the channels' cells piled near the
# stack gap. At 0.52 they spread along the channels and no edge is over.
export PLACE_DENSITY = 0.52
