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

# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes, at the places of
# the generated spare map. The stitch creates them once global placement
# is done, ahead of the chains, and the placer legalizes them with the rest.
SPARES ?= 1
ifeq ($(SPARES),1)
export SPARES_TCL = $(PROJECT)/flow/spares.tcl
export SPARE_CLUSTER = $(PROJECT)/flow/spare_cluster.csv
export SPARE_MAP = $(WALKER_FLOW)/spare_map_1100.csv
endif
