include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/sukhona_fc_1100_flow.sdc

# POWER GRID
# The grade draws about 11% more current, and most of the drop to the
# walkers' centres lies in the M8 straps that spread it from the bumps. M8
# and M9 are at the deck's widest strap, and M8 at a 6 um pitch, which cut
# the drop of the 1.0 top from 1.452% to 1.178%. The M9 pitch stays at 8 um
# so that both rails' bumps keep their straps.
export PDN_M8_WIDTH = 2.0
export PDN_M8_PITCH = 6.0
export PDN_M9_WIDTH = 2.0

# SPARE CELLS
# The stitch creates the clusters after its first placement and holds them
# fixed through global placement, which would otherwise pull each one apart
# towards its chain neighbours. They are released for detailed placement.
SPARES ?= 1
ifeq ($(SPARES),1)
export SPARES_TCL = $(PROJECT)/flow/spares.tcl
export SPARE_CLUSTER = $(PROJECT)/flow/spare_cluster.csv
export SPARE_MAP = $(TOP_FLOW)/spare_map_1100.csv
export SPARE_STATUS = FIRM
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/spares_release.tcl
endif
