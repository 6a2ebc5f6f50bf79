# B0 ECO dry runs on the routed A0 databases
B0_BUILD          = $(CURDIR)/build/b0dry
B0_SCRIPT         = $(CURDIR)/flow/eco/b0_eco.tcl
B0_REPAIR_THREADS ?= 2
B0_ROUTE_THREADS  ?= 4

B0_TILE_DB       = $(TILE_RESULTS)/6_final.odb
B0_CLUSTER_DB    = $(CLUSTER_RESULTS)/6_final.odb
B0_CLUSTER_VIEWS = $(CLUSTER_BUILD)/tile_views

# A variable of the stock flow as it stands for one level, read in the recipe's shell
b0_flow_var = $$($(1) print-$(2) | sed -n 's/^$(2): //p')

# Session settings: output folder, database, SDC, slow libraries, fast libraries
b0_env = ECO_OUT=$(B0_BUILD)/$(1) ECO_DB=$(2) ECO_SPEF=$(basename $(2)).spef ECO_SDC=$(CURDIR)/$(3) \
  ECO_B0_SDC=$(CURDIR)/flow/eco/b0.sdc ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" \
  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_REPAIR_THREADS=$(B0_REPAIR_THREADS) ECO_ROUTE_THREADS=$(B0_ROUTE_THREADS)

B0_TILE_ENV = $(call b0_env,$(1),$(B0_TILE_DB),$(TILE_SDC), \
  $(call b0_flow_var,$(TILE_BACKEND_FLOW),SLOW_LIB_FILES),$(call b0_flow_var,$(TILE_BACKEND_FLOW),FAST_LIB_FILES))
B0_CLUSTER_ENV = $(call b0_env,$(1),$(B0_CLUSTER_DB),$(CLUSTER_SDC), \
  $(call b0_flow_var,$(CLUSTER_FLOW),WC_NLDM_LIB_FILES) $(B0_CLUSTER_VIEWS)/mxu_tile_ss.lib, \
  $(call b0_flow_var,$(CLUSTER_FLOW),BC_NLDM_LIB_FILES) $(B0_CLUSTER_VIEWS)/mxu_tile_ff.lib)

# Each run starts from an empty folder and ends with its summary.
define b0_dry_run
rm -rf $(B0_BUILD)/$(1)
mkdir -p $(B0_BUILD)/$(1)
test -f $(2) || { echo "$(2) is missing: route the level first"; exit 1; }
$(3) ECO_DRY_RUN=1 $(LAYOUT_SHELL) $(B0_SCRIPT) > $(B0_BUILD)/$(1)/eco.log 2>&1 \
  || { tail -20 $(B0_BUILD)/$(1)/eco.log; exit 1; }
cat $(B0_BUILD)/$(1)/summary.txt
endef

.PHONY: tile-b0-dry cluster-b0-dry tile-b0-bad

tile-b0-dry:
	$(call b0_dry_run,tile,$(B0_TILE_DB),$(call B0_TILE_ENV,tile))

cluster-b0-dry:
	$(call b0_dry_run,cluster,$(B0_CLUSTER_DB),$(call B0_CLUSTER_ENV,cluster))

# The frozen-part check must stop a run in which a clock tree cell, a macro and a pin were moved.
tile-b0-bad:
	rm -rf $(B0_BUILD)/tile_bad && mkdir -p $(B0_BUILD)/tile_bad
	! $(call B0_TILE_ENV,tile_bad) ECO_DISTURB="clock_cell macro pin" \
	  $(LAYOUT_SHELL) $(B0_SCRIPT) > $(B0_BUILD)/tile_bad/eco.log 2>&1
	grep -q "^FROZEN clock tree cell" $(B0_BUILD)/tile_bad/eco.log
	grep -q "^FROZEN macro" $(B0_BUILD)/tile_bad/eco.log
	grep -q "^FROZEN pin" $(B0_BUILD)/tile_bad/eco.log
	grep "frozen items changed" $(B0_BUILD)/tile_bad/eco.log
