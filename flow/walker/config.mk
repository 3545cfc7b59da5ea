WALKER_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(WALKER_FLOW)/../..)
include $(PROJECT)/flow/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = walker
export DESIGN_NICKNAME = walker

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = $(ASAP7_VTS)
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/walker_flow.sdc

# FLOORPLAN
# The outline comes from the first synthesis at 53% utilisation and the top's
# 4:5 aspect, as the walker floorplan note derives.
WALKER_WIDTH = 192.726
WALKER_HEIGHT = 172.260
export DIE_AREA = 0 0 $(WALKER_WIDTH) $(WALKER_HEIGHT)
export CORE_AREA = 0 0 $(WALKER_WIDTH) $(WALKER_HEIGHT)
export PRE_FLOORPLAN_TCL = $(WALKER_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(WALKER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export MACRO_CHANNEL = 18.5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(WALKER_FLOW)/pdn.tcl

# PORT REGISTERS
# The registers behind the pins are fixed in a band along the west edge once
# the taps and grid are in.
export POST_PDN_TCL = $(WALKER_FLOW)/port_registers.tcl
export PORT_REGISTER_BAND = 6

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/repair_setup.tcl
export SCAN_CHAINS = 4

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# LATER STAGES
include $(WALKER_FLOW)/cts.mk
include $(WALKER_FLOW)/route.mk
