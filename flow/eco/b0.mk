# B0 ECO of both levels on copies of the routed A0 databases
ECO_BUILD          = $(CURDIR)/build/b0
ECO_DRY_BUILD      = $(CURDIR)/build/b0dry
ECO_SCRIPTS        = $(addprefix $(CURDIR)/flow/eco/,b0_common.tcl b0_eco.tcl b0_route.tcl b0_finish.tcl b0.sdc)
ECO_REPAIR_THREADS ?= 4
ECO_ROUTE_THREADS  ?= 4
# The repair aims hold 4 ps high, because sign-off has read hold up to 2 ps worse than the session.
ECO_HOLD_MARGIN    ?= 4

ECO_TILE_OUT      = $(ECO_BUILD)/tile
ECO_CLUSTER_OUT   = $(ECO_BUILD)/cluster
ECO_TILE_VIEWS    = $(ECO_BUILD)/tile_views
ECO_TILE_GDS      = $(ECO_TILE_OUT)/mxu_tile_b0.gds
ECO_CLUSTER_GDS   = $(ECO_CLUSTER_OUT)/mxu_cluster_b0.gds
ECO_TILE_LEF      = $(ECO_TILE_VIEWS)/mxu_tile.lef
ECO_TILE_LIBS     = $(addprefix $(ECO_TILE_VIEWS)/mxu_tile_,ss.lib tt.lib ff.lib)

# Every session of the ECO and its views runs on the ECO's own thread count.
ECO_SHELL = $(subst -threads $(NUM_CORES),-threads $(ECO_REPAIR_THREADS),$(LAYOUT_SHELL))

# A variable of the stock flow as it stands for one level, read in the recipe's shell
eco_flow_var = $$($(1) print-$(2) | sed -n 's/^$(2): //p')

# The top's flow, with the B0 tile's abstract and GDS in place of A0's
ECO_CLUSTER_FLOW = $(CLUSTER_BACKEND_FLOW) CLUSTER_TILE_LEF=$(ECO_TILE_LEF) CLUSTER_TILE_GDS=$(ECO_TILE_GDS)

# Session settings: output folder, A0 database, level, slow libraries, fast libraries, LEFs
eco_env = ECO_OUT=$(1) ECO_DB=$(2) ECO_SPEF=$(basename $(2)).spef ECO_SDC_DIR=$(CURDIR)/constraints/$(3) \
  ECO_B0_SDC=$(CURDIR)/flow/eco/b0.sdc ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" ECO_LEFS="$(6)" \
  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_REPAIR_THREADS=$(ECO_REPAIR_THREADS) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

eco_lefs = $(call eco_flow_var,$(1),TECH_LEF) $(call eco_flow_var,$(1),SC_LEF) $(call eco_flow_var,$(1),ADDITIONAL_LEFS)

ECO_TILE_ENV = $(call eco_env,$(1),$(or $(2),$(TILE_RESULTS)/6_final.odb),mxu_tile, \
  $(call eco_flow_var,$(TILE_BACKEND_FLOW),SLOW_LIB_FILES),$(call eco_flow_var,$(TILE_BACKEND_FLOW),FAST_LIB_FILES), \
  $(call eco_lefs,$(TILE_BACKEND_FLOW)))
ECO_CLUSTER_ENV = $(call eco_env,$(1),$(or $(2),$(CLUSTER_RESULTS)/6_final.odb),mxu_cluster, \
  $(call eco_flow_var,$(CLUSTER_FLOW),WC_NLDM_LIB_FILES) $(ECO_TILE_VIEWS)/mxu_tile_ss.lib, \
  $(call eco_flow_var,$(CLUSTER_FLOW),BC_NLDM_LIB_FILES) $(ECO_TILE_VIEWS)/mxu_tile_ff.lib, \
  $(call eco_lefs,$(ECO_CLUSTER_FLOW)))

# The three sessions of one ECO: repair, route with the clock wiring held, extraction and checks.
# Each run starts from an empty folder and ends with its summary. A metal-only revision names its own
# first session as the fifth argument.
define eco_run
rm -rf $(1)
mkdir -p $(1)
test -f $(2) || { echo "$(2) is missing: route the level first"; exit 1; }
for step in eco route finish; do \
  script=b0_$$step; [ $$step = eco ] && script=$(or $(5),b0_eco); \
  $(3) $(4) $(ECO_SHELL) $(CURDIR)/flow/eco/$$script.tcl > $(1)/$$step.log 2>&1 \
    || { tail -20 $(1)/$$step.log; exit 1; }; \
done
cat $(1)/summary.txt
endef

# GDS of a level, merged by the flow's own GDS step from a results folder that holds the B0 DEF as
# 6_final.def. The flow's layer file names its LEFs relative to that folder.
define eco_gds
rm -rf $(1)/gds && mkdir -p $(1)/gds/logs $(1)/gds/reports
cp $(1)/$(2)_$(or $(4),b0).def $(1)/gds/6_final.def
$(3) RESULTS_DIR=$(1)/gds OBJECTS_DIR=$(1)/gds/objects LOG_DIR=$(1)/gds/logs REPORTS_DIR=$(1)/gds/reports \
  do-klayout_tech do-klayout do-gds-merged > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
cp $(1)/gds/6_1_merged.gds $(1)/$(2)_$(or $(4),b0).gds
endef

# The A0 databases are followed by their content, so that make never rebuilds A0 from here. Each run
# writes its own temporary file, since two lanes of make signoff may ask at once, and the whole recipe
# is one shell line, so that the file it writes is the one it compares.
ECO_TILE_STAMP    = $(ECO_BUILD)/tile.a0.sha256
ECO_CLUSTER_STAMP = $(ECO_BUILD)/cluster.a0.sha256
ECO_A0_tile       = $(TILE_RESULTS)
ECO_A0_cluster    = $(CLUSTER_RESULTS)

.PHONY: eco-a0-stamp
$(ECO_BUILD)/%.a0.sha256: eco-a0-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && \
	  { sha256sum $(ECO_A0_$*)/6_final.odb $(ECO_A0_$*)/6_final.spef > $$new \
	    || { echo "the routed A0 $* is missing"; rm -f $$new; exit 1; }; } && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "A0 $* changed"; fi

.PHONY: tile-b0 cluster-b0 b0 tile-b0-dry cluster-b0-dry tile-b0-bad tile-b0-bad-wire

$(ECO_TILE_GDS): $(ECO_TILE_STAMP) $(ECO_SCRIPTS)
	$(call eco_run,$(ECO_TILE_OUT),$(TILE_RESULTS)/6_final.odb,$(call ECO_TILE_ENV,$(ECO_TILE_OUT)))
	$(call eco_gds,$(ECO_TILE_OUT),mxu_tile,$(TILE_BACKEND_FLOW))

# Tile views at the slow, typical and fast corners, from the B0 tile
$(ECO_TILE_LEF) $(ECO_TILE_LIBS) &: $(ECO_TILE_GDS) $(CLUSTER_SCRIPTS)/tile_views.tcl $(TILE_SDC)
	mkdir -p $(ECO_TILE_VIEWS)
	$(foreach corner,SS TT FF,TILE_DB=$(ECO_TILE_OUT)/mxu_tile_b0.odb TILE_SPEF=$(ECO_TILE_OUT)/mxu_tile_b0.spef \
	  TILE_SDC=$(TILE_SDC) VIEW_CORNER=$(corner) VIEW_DIR=$(ECO_TILE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ECO_SHELL) $(CLUSTER_SCRIPTS)/tile_views.tcl > $(ECO_TILE_VIEWS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(ECO_TILE_VIEWS)/views_$(corner).log; exit 1; };)

$(ECO_CLUSTER_GDS): $(ECO_CLUSTER_STAMP) $(ECO_SCRIPTS) $(ECO_TILE_GDS) $(ECO_TILE_LEF) $(ECO_TILE_LIBS)
	$(call eco_run,$(ECO_CLUSTER_OUT),$(CLUSTER_RESULTS)/6_final.odb,$(call ECO_CLUSTER_ENV,$(ECO_CLUSTER_OUT)))
	$(call eco_gds,$(ECO_CLUSTER_OUT),mxu_cluster,$(ECO_CLUSTER_FLOW))

tile-b0: $(ECO_TILE_GDS) $(ECO_TILE_LEF)
cluster-b0: $(ECO_CLUSTER_GDS)
b0: tile-b0 cluster-b0

# Dry runs write their figures and end normally whatever the verdicts, with no GDS or views.
tile-b0-dry:
	$(call eco_run,$(ECO_DRY_BUILD)/tile,$(TILE_RESULTS)/6_final.odb,$(call ECO_TILE_ENV,$(ECO_DRY_BUILD)/tile),ECO_DRY_RUN=1)

cluster-b0-dry: $(ECO_TILE_LEF) $(ECO_TILE_LIBS)
	$(call eco_run,$(ECO_DRY_BUILD)/cluster,$(CLUSTER_RESULTS)/6_final.odb, \
	  $(call ECO_CLUSTER_ENV,$(ECO_DRY_BUILD)/cluster),ECO_DRY_RUN=1)

# The frozen-part check must stop a run in which a clock tree cell, a macro and a pin were moved.
tile-b0-bad:
	rm -rf $(ECO_BUILD)/tile_bad && mkdir -p $(ECO_BUILD)/tile_bad
	! $(call ECO_TILE_ENV,$(ECO_BUILD)/tile_bad) ECO_DISTURB="clock_cell macro pin" \
	  $(ECO_SHELL) $(CURDIR)/flow/eco/b0_eco.tcl > $(ECO_BUILD)/tile_bad/eco.log 2>&1
	grep -q "^FROZEN clock tree cell" $(ECO_BUILD)/tile_bad/eco.log
	grep -q "^FROZEN macro" $(ECO_BUILD)/tile_bad/eco.log
	grep -q "^FROZEN pin" $(ECO_BUILD)/tile_bad/eco.log
	grep "frozen items changed" $(ECO_BUILD)/tile_bad/eco.log

# The comparison of the clock wiring must fail the tile's B0 when one clock wire is moved by a track.
tile-b0-bad-wire: $(ECO_TILE_GDS)
	rm -rf $(ECO_BUILD)/tile_bad_wire && mkdir -p $(ECO_BUILD)/tile_bad_wire
	cp $(ECO_TILE_OUT)/repair_state.tcl $(ECO_TILE_OUT)/route_state.tcl $(ECO_BUILD)/tile_bad_wire/
	! $(call ECO_TILE_ENV,$(ECO_BUILD)/tile_bad_wire) ECO_DISTURB=clock_wire \
	  ECO_DEF=$(ECO_TILE_OUT)/mxu_tile_spliced.def \
	  $(ECO_SHELL) $(CURDIR)/flow/eco/b0_finish.tcl > $(ECO_BUILD)/tile_bad_wire/finish.log 2>&1
	grep -q "^FROZEN clock wire .* changed" $(ECO_BUILD)/tile_bad_wire/finish.log
	grep "clock wiring changed" $(ECO_BUILD)/tile_bad_wire/summary.txt
