# C0's top, synthesized from the patched sources as the A0 top is, with the B2 tile as the black box
$(C0_NETLIST): tools/cluster_synth.tcl $(C0_STAMP) $(CLUSTER_SDC_FILES) $(B2_TILE_LIBS) $(B2_TILE_LEF)
	$(call cluster_synthesis,$(B2_TILE_VIEWS)/mxu_tile_ss.lib,$(B2_TILE_LEF),$(C0_CLUSTER_RTL))
