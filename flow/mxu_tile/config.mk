# mxu_tile layout settings for the ORFS flow
# TILE_NETLIST, TILE_DIE_AREA and TILE_CORE_AREA come from the project Makefile.
FLOW_DIR_TILE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_DIR_TILE)/../..)

export DESIGN_NAME     = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM        = asap7

# Netlist and libraries
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export VERILOG_FILES       = $(TILE_NETLIST)
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/mxu_tile/mxu_tile.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA            = $(TILE_DIE_AREA)
export CORE_AREA           = $(TILE_CORE_AREA)
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export POST_FLOORPLAN_TCL  = $(FLOW_DIR_TILE)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR_TILE)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_TILE)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR_TILE)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR_TILE)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
