# mxu_tile layout settings from the clock tree to GDS
# Placement keeps its own settings in config.mk, so a change here restarts the flow at the clock tree.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Corners
# Hold is repaired at the fast corner. The SRAMs have a typical view only, which both corners read.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair margins, in ps
# B0 adds 5 ps of hold uncertainty to the 5 ps of A0, and flat timing at the cluster reads hold inside
# the tile 4 to 6 ps worse than the tile alone, so A0 keeps 12 ps in hand.
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 0

# Clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR_TILE)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR_TILE)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE          = $(SDC_FILE)

# Routing
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Fill
# The platform's FILL_CELLS (fillers and decap in every threshold) fill every row around the taps.
