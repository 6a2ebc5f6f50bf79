# Synthesis and layout shell for the cluster top, beside tools.mk
CLUSTER_SHELL = $(LAYPNR) -exit -no_init -threads $(CLUSTER_CORES)

# Hold repair after the top's global routing, with the router's own option (flow/mxu_cluster/grt_post.tcl)
export HOLD_REPAIR_HOOK := $(CURDIR)/tools/cluster_hold_repair.tcl

# Synthesis of the top into a folder: tile Liberty, tile LEF, RTL files and further settings
define cluster_synthesis
mkdir -p $(dir $@)
$(4) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CLUSTER_CORES) \
  $(GATESYN) tools/cluster_synth.tcl $(dir $@) $(CLUSTER_SDC) $(1) $(2) $(3) > $(dir $@)synth.log 2>&1 \
  || { tail -20 $(dir $@)synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(dir $@)synth.log
endef

# Synthesis: the netlist and its reports land in $(CLUSTER_BUILD)/synth
$(CLUSTER_NETLIST): tools/cluster_synth.tcl $(CLUSTER_RTL) $(CLUSTER_SDC_FILES) $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LEF)
	$(call cluster_synthesis,$(CLUSTER_TILE_LIB),$(CLUSTER_TILE_LEF),$(CLUSTER_RTL))

# The same synthesis with the units kept, for the count by unit. Its netlist is not used by the flow.
CLUSTER_UNITS_BUILD = $(CLUSTER_BUILD)/synth_units

.PHONY: cluster-synth-units
cluster-synth-units: $(CLUSTER_NETLIST) tools/cluster_synth.tcl $(CLUSTER_RTL) $(CLUSTER_SDC_FILES) $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LEF)
	mkdir -p $(CLUSTER_UNITS_BUILD)
	SYNTH_BY_UNIT=1 PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CLUSTER_CORES) \
	  $(GATESYN) tools/cluster_synth.tcl $(CLUSTER_UNITS_BUILD) $(CLUSTER_SDC) $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LEF) \
	  $(CLUSTER_RTL) > $(CLUSTER_UNITS_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(CLUSTER_UNITS_BUILD)/synth.log; exit 1; }
	python3 tools/unit_cells.py $(CLUSTER_UNITS_BUILD)/synth_cells.txt --top mxu_cluster --macro mxu_tile --expand mxu_requantizer \
	  --flat-total $(CLUSTER_BUILD)/synth/synth_results.txt > $(CLUSTER_UNITS_BUILD)/unit_cells.txt
	cat $(CLUSTER_UNITS_BUILD)/unit_cells.txt
