# B1's top, synthesized from the patched sources as the A0 top is, with the B0 tile as the black box
$(B1_NETLIST): tools/cluster_synth.tcl $(B1_STAMP) $(CLUSTER_SDC_FILES) $(ECO_TILE_LIBS) $(ECO_TILE_LEF)
	$(call cluster_synthesis,$(ECO_TILE_VIEWS)/mxu_tile_ss.lib,$(ECO_TILE_LEF),$(B1_CLUSTER_RTL))
