TOP_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(TOP_FLOW)/../..)
include $(PROJECT)/flow/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = sukhona_fc
export DESIGN_NICKNAME = sukhona_fc

# LIBRARIES AND CORNERS
# The walker is a hardened block with a view for each corner.
WALKER_LEF ?= $(WORK_HOME)/walker/walker.lef
WALKER_SLOW_LIB ?= $(WORK_HOME)/walker/walker_slow.lib
WALKER_FAST_LIB ?= $(WORK_HOME)/walker/walker_fast.lib
export ASAP7_USE_VT = $(ASAP7_VTS)
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(WALKER_LEF)
export ADDITIONAL_LIBS = $(WALKER_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WALKER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WALKER_FAST_LIB)

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/sukhona_fc_flow.sdc

# FLOORPLAN
# The outline, walker places, pins, regions and bump origin come from
# floorplan.py, which reads them off the synthesized netlist. Scan flops are
# swapped in once the outline exists.
include $(WORK_HOME)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/post_macro_place.tcl
export REGIONS_TCL = $(WORK_HOME)/floorplan/regions.tcl
export GRID_TCL = $(WORK_HOME)/floorplan/grid.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/repair_setup.tcl
export SCAN_CHAINS = 12

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# LATER STAGES
# The clock tree, routing and the final stage keep their settings in files
# of their own, so that a change there restarts the flow at that stage.
include $(TOP_FLOW)/clock_tree.mk
include $(TOP_FLOW)/routing.mk
include $(TOP_FLOW)/final.mk
