# mxu_cluster layout settings for the ORFS flow
# CLUSTER_NETLIST, CLUSTER_TILE_LEF, CLUSTER_TILE_LIB and CLUSTER_DIE_AREA come from targets.mk.
FLOW_DIR_CLUSTER := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT     := $(abspath $(FLOW_DIR_CLUSTER)/../..)

export DESIGN_NAME     = mxu_cluster
export DESIGN_NICKNAME = mxu_cluster
export PLATFORM        = asap7

# Synthesis
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export VERILOG_FILES       = $(CLUSTER_NETLIST)
export SYNTH_NETLIST_FILES = $(CLUSTER_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/mxu_cluster/mxu_cluster.sdc

# Tiles
export ADDITIONAL_LEFS = $(CLUSTER_TILE_LEF)
export ADDITIONAL_LIBS = $(CLUSTER_TILE_LIB)

# Floorplan
export DIE_AREA             = $(CLUSTER_DIE_AREA)
export CORE_AREA            = $(CLUSTER_DIE_AREA)
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR_CLUSTER)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR_CLUSTER)/pins.tcl
# Rows stop 6 um short of a tile's side, which clears every channel and margin, and 1 um short
# of its port edge.
export MACRO_ROWS_HALO_X    = 6.0
export MACRO_ROWS_HALO_Y    = 1.0
export POST_TAPCELL_TCL     = $(FLOW_DIR_CLUSTER)/stream_rows.tcl
export PDN_TCL              = $(FLOW_DIR_CLUSTER)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR_CLUSTER)/scan_swap.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR_CLUSTER)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR_CLUSTER)/stream_region.tcl
