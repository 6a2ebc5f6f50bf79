# mxu_cluster targets: top synthesis with the tiles as black boxes, floorplan and placement
CLUSTER_BUILD     ?= $(CURDIR)/build/top
CLUSTER_CORES     ?= 4
CLUSTER_RTL       ?= $(if $(wildcard rtl/mxu_cluster.f),$(shell sed -e 's|//.*||' rtl/mxu_cluster.f))
CLUSTER_SDC       := constraints/mxu_cluster/mxu_cluster.sdc
# B0's constraints are left out, so that adding or changing them never rebuilds the A0 top.
CLUSTER_SDC_FILES := $(filter-out %/b0_func.sdc %/b0_shift.sdc,$(wildcard constraints/mxu_cluster/*.sdc))
CLUSTER_NETLIST   := $(CLUSTER_BUILD)/synth/mxu_cluster.v
CLUSTER_SCRIPTS   := flow/mxu_cluster
CLUSTER_RESULTS   := $(CLUSTER_BUILD)/orfs/results/asap7/mxu_cluster/base
CLUSTER_REPORTS   := $(CLUSTER_BUILD)/reports

# Tile views
# Written from the routed tile and its extracted parasitics, one corner a session. CI's early run
# writes them from the placed tile without parasitics, as an estimate.
CLUSTER_TILE_DB   ?= $(TILE_RESULTS)/6_final.odb
CLUSTER_TILE_SPEF ?= $(if $(filter %6_final.odb,$(CLUSTER_TILE_DB)),$(TILE_RESULTS)/6_final.spef)
CLUSTER_VIEWS    := $(CLUSTER_BUILD)/tile_views
CLUSTER_TILE_LEF := $(CLUSTER_VIEWS)/mxu_tile.lef
CLUSTER_TILE_LIB := $(CLUSTER_VIEWS)/mxu_tile_ss.lib

# Cluster outline
# Four tiles across, as wide as their abstract says, with 36 um of margins and channels (4, 8, 12,
# 8 and 4 um), and half as high, rounded up to whole rows (0.27 um). The strip is what the two
# tile rows leave. A 145 x 85 um tile, for example, gives 616 x 308 um and a 138 um strip.
CLUSTER_HEIGHT   = $(shell awk '$$1 == "SIZE" { rows = (4 * $$2 + 36) / 2 / 0.27; \
                     printf "%.3f", (int(rows) < rows ? int(rows) + 1 : rows) * 0.27; exit }' $(CLUSTER_TILE_LEF))
CLUSTER_WIDTH    = $(shell awk 'BEGIN { printf "%.3f", 2 * $(CLUSTER_HEIGHT) }')
CLUSTER_DIE_AREA = 0 0 $(CLUSTER_WIDTH) $(CLUSTER_HEIGHT)

include tools/cluster_tools.mk

CLUSTER_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(CLUSTER_SCRIPTS)/config.mk \
               WORK_HOME=$(CLUSTER_BUILD)/orfs NUM_CORES=$(CLUSTER_CORES) \
               CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_DIE_AREA="$(CLUSTER_DIE_AREA)" \
               CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) CLUSTER_TILE_LIB=$(CLUSTER_TILE_LIB) \
               DONT_USE_CELLS="$(TILE_DONT_USE)"
CLUSTER_FLOORPLAN_INPUTS = $(addprefix $(CLUSTER_SCRIPTS)/,floorplan.tcl pins.tcl stream_rows.tcl pdn.tcl scan_swap.tcl)
CLUSTER_DEF = DEF_INPUT=$(1) DEF_OUTPUT=$(basename $(1)).def $(CLUSTER_SHELL) $(TILE_SCRIPTS)/write_def.tcl

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-timing cluster-picture \
        cluster-checks cluster-ci

# Tile views at the slow, typical and fast corners
# The top follows the tile's results by their content, not by make's dates, so that a change to the
# tile's scripts never rebuilds the tile from here. Build the tile first (make tile-gds).
CLUSTER_TILE_STAMP := $(CLUSTER_VIEWS)/tile_inputs.sha256
CLUSTER_TILE_GDS   ?= $(TILE_RESULTS)/6_final.gds

.PHONY: cluster-tile-stamp
$(CLUSTER_TILE_STAMP): cluster-tile-stamp
	@mkdir -p $(@D)
	@sha256sum $(CLUSTER_TILE_DB) $(CLUSTER_TILE_SPEF) $(if $(CLUSTER_TILE_SPEF),$(CLUSTER_TILE_GDS)) > $@.new \
	  || { echo "the tile's results are missing: run make tile-gds first"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile results changed"; fi

$(CLUSTER_TILE_LEF) $(CLUSTER_TILE_LIB) $(CLUSTER_VIEWS)/mxu_tile_tt.lib $(CLUSTER_VIEWS)/mxu_tile_ff.lib &: \
    $(CLUSTER_TILE_STAMP) $(CLUSTER_SCRIPTS)/tile_views.tcl $(TILE_SDC)
	mkdir -p $(CLUSTER_VIEWS)
	$(foreach corner,SS TT FF,TILE_DB=$(CLUSTER_TILE_DB) TILE_SPEF=$(CLUSTER_TILE_SPEF) TILE_SDC=$(TILE_SDC) VIEW_CORNER=$(corner) \
	  VIEW_DIR=$(CLUSTER_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CLUSTER_SHELL) $(CLUSTER_SCRIPTS)/tile_views.tcl > $(CLUSTER_VIEWS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(CLUSTER_VIEWS)/views_$(corner).log; exit 1; };)

cluster-views: $(CLUSTER_TILE_LEF)
cluster-synth: $(CLUSTER_NETLIST)

# Layout
$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_NETLIST) $(CLUSTER_SDC_FILES) $(CLUSTER_SCRIPTS)/config.mk
	$(CLUSTER_FLOW) clean_synth synth

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_FLOORPLAN_INPUTS)
	$(CLUSTER_FLOW) do-floorplan
	$(call CLUSTER_DEF,$@)

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/2_floorplan.odb $(addprefix $(CLUSTER_SCRIPTS)/,scan_stitch.tcl stream_region.tcl)
	$(CLUSTER_FLOW) do-place
	$(call CLUSTER_DEF,$(CLUSTER_RESULTS)/3_3_place_gp.odb)
	$(call CLUSTER_DEF,$@)

cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-place: $(CLUSTER_RESULTS)/3_place.odb

# Reports and checks on the placed top
CLUSTER_RUN = $(CLUSTER_FLOW) run
CLUSTER_CHECKS = $(TILE_SCRIPTS)/check_sdc $(CLUSTER_SCRIPTS)/check_endpoints $(TILE_SCRIPTS)/check_supply

# Placed timing under the flow's own constraints and in each sign-off mode
CLUSTER_REPORT = REPORT_SDC=$(2) $(CLUSTER_RUN) RUN_SCRIPT=$(CURDIR)/$(CLUSTER_SCRIPTS)/report_place.tcl \
                 RUN_LOG_NAME_STEM=report_place_$(1) && \
                 cp $(CLUSTER_BUILD)/orfs/logs/asap7/mxu_cluster/base/report_place_$(1).log \
                 $(CLUSTER_REPORTS)/place_timing_$(1).txt

cluster-timing: $(CLUSTER_RESULTS)/3_place.odb
	mkdir -p $(CLUSTER_REPORTS)
	$(call CLUSTER_REPORT,flow,$(CLUSTER_RESULTS)/3_place.sdc)
	$(call CLUSTER_REPORT,func,$(CURDIR)/constraints/mxu_cluster/func.sdc)
	$(call CLUSTER_REPORT,shift,$(CURDIR)/constraints/mxu_cluster/shift.sdc)

# PICTURE_STAGE=6_final draws the routed top.
PICTURE_STAGE ?= 3_place
cluster-picture: $(CLUSTER_RESULTS)/$(PICTURE_STAGE).odb
	mkdir -p $(CLUSTER_REPORTS)
	PICTURE_DEF=$(CLUSTER_RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=$(CLUSTER_REPORTS)/mxu_cluster_$(PICTURE_STAGE).png \
	  PICTURE_LEFS="$(CLUSTER_TILE_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(CLUSTER_CORES) $(CLUSTER_SCRIPTS)/picture.tcl

cluster-checks: $(CLUSTER_RESULTS)/3_place.odb
	$(foreach check,$(CLUSTER_CHECKS),CHECK_DB=$(CLUSTER_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(CLUSTER_SDC) \
	  $(CLUSTER_RUN) RUN_SCRIPT=$(CURDIR)/$(check).tcl RUN_LOG_NAME_STEM=$(notdir $(check)) &&) true

# CI: the tile views and the top's netlist made afresh, in the places that the early sign-off run reads
cluster-ci:
	rm -rf $(CLUSTER_VIEWS) $(dir $(CLUSTER_NETLIST))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) cluster-synth

# Clock tree, routing and GDS
# These stages read their own settings on top of the placement's, so a change to them restarts at the tree.
CLUSTER_TILE_FAST_LIB := $(CLUSTER_VIEWS)/mxu_tile_ff.lib
CLUSTER_BACKEND_FLOW   = $(CLUSTER_FLOW) DESIGN_CONFIG=$(CURDIR)/$(CLUSTER_SCRIPTS)/config_backend.mk \
                         CLUSTER_TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) CLUSTER_TILE_GDS=$(CLUSTER_TILE_GDS)
CLUSTER_CTS_INPUTS     = $(addprefix $(CLUSTER_SCRIPTS)/,config_backend.mk cts_pre.tcl cts_post.tcl scan_reorder.tcl)

.PHONY: cluster-cts cluster-grt cluster-route cluster-final cluster-gds cluster-route-timing cluster-route-picture \
        cluster-hold-classes cluster-requantizer-timing

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_CTS_INPUTS)
	$(CLUSTER_BACKEND_FLOW) do-cts
	$(call CLUSTER_DEF,$@)

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_SCRIPTS)/grt_post.tcl
	$(CLUSTER_BACKEND_FLOW) do-grt
	$(call CLUSTER_DEF,$@)

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	$(CLUSTER_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call CLUSTER_DEF,$@)

# Sign-off reads the DEF written from the final database.
$(CLUSTER_RESULTS)/6_final.odb: $(CLUSTER_RESULTS)/5_route.odb
	$(CLUSTER_BACKEND_FLOW) do-finish
	$(call CLUSTER_DEF,$@)

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_TILE_STAMP)
	$(CLUSTER_BACKEND_FLOW) do-gds

cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb
cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb
cluster-route: $(CLUSTER_RESULTS)/5_route.odb
cluster-final: $(CLUSTER_RESULTS)/6_final.odb
cluster-gds: $(CLUSTER_RESULTS)/6_final.gds

# Timing of a routed stage at each corner in each mode, one session each: make cluster-stage-timing STAGE=4_cts
STAGE ?= 6_final
cluster-stage-timing:
	mkdir -p $(CLUSTER_REPORTS)
	$(foreach corner,slow fast,$(foreach mode,func shift,\
	  REPORT_STAGE=$(STAGE) REPORT_SDC=$(CURDIR)/constraints/mxu_cluster/$(mode).sdc \
	  $(CLUSTER_BACKEND_FLOW) CORNERS=$(corner) run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_SCRIPTS)/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE)_$(mode)_$(corner) > /dev/null && \
	  cp $(CLUSTER_BUILD)/orfs/logs/asap7/mxu_cluster/base/report_$(STAGE)_$(mode)_$(corner).log \
	  $(CLUSTER_REPORTS)/$(STAGE)_$(mode)_$(corner).txt &&)) true

# Hold buffers of a stage by path class, at FF under the flow's constraints: make cluster-hold-classes STAGE=6_final
cluster-hold-classes:
	mkdir -p $(CLUSTER_REPORTS)
	REPORT_STAGE=$(STAGE) REPORT_SDC=$(CURDIR)/$(CLUSTER_SDC) \
	  $(CLUSTER_BACKEND_FLOW) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_SCRIPTS)/hold_classes.tcl \
	  RUN_LOG_NAME_STEM=hold_classes_$(STAGE) > /dev/null
	sed -n '/^Hold buffers:/,$$p' $(CLUSTER_BUILD)/orfs/logs/asap7/mxu_cluster/base/hold_classes_$(STAGE).log \
	  | tee $(CLUSTER_REPORTS)/hold_classes_$(STAGE).txt

# Setup of the requantizer's multiply at SS in functional mode, on the final layout and on the B0 dry
# run's database under B0's limits: make cluster-requantizer-timing
REQUANT_B0_DB ?= $(CURDIR)/build/b0/cluster/mxu_cluster_b0.odb
cluster-requantizer-timing:
	mkdir -p $(CLUSTER_REPORTS)
	REPORT_DB=$(CLUSTER_RESULTS)/6_final.odb REPORT_SPEF=$(CLUSTER_RESULTS)/6_final.spef \
	  REPORT_SDC=$(CURDIR)/constraints/mxu_cluster/func.sdc \
	  $(CLUSTER_BACKEND_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_SCRIPTS)/report_requantizer.tcl \
	  RUN_LOG_NAME_STEM=requantizer_final > /dev/null
	cp $(CLUSTER_BUILD)/orfs/logs/asap7/mxu_cluster/base/requantizer_final.log $(CLUSTER_REPORTS)/requantizer_final.txt
	test -f $(REQUANT_B0_DB) || { echo "$(REQUANT_B0_DB) is missing: run make cluster-b0 first"; exit 1; }
	REPORT_DB=$(REQUANT_B0_DB) REPORT_SPEF=$(basename $(REQUANT_B0_DB)).spef \
	  REPORT_SDC=$(CURDIR)/constraints/mxu_cluster/func.sdc REPORT_EXTRA_SDC=$(CURDIR)/flow/eco/b0.sdc \
	  $(CLUSTER_BACKEND_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/$(CLUSTER_SCRIPTS)/report_requantizer.tcl \
	  RUN_LOG_NAME_STEM=requantizer_b0 > /dev/null
	cp $(CLUSTER_BUILD)/orfs/logs/asap7/mxu_cluster/base/requantizer_b0.log $(CLUSTER_REPORTS)/requantizer_b0.txt
	grep -h -E '^(Database|Requantizer)' $(CLUSTER_REPORTS)/requantizer_final.txt $(CLUSTER_REPORTS)/requantizer_b0.txt

# Hand-off views of every revision at both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
# and the SDC of each mode, in build/handoff/<revision>/<level>. B1's targets are in flow/eco/b1.mk.
HANDOFF    := $(CURDIR)/build/handoff
HANDOFF_A0 := $(HANDOFF)/a0
HANDOFF_B0 := $(HANDOFF)/b0
.PHONY: handoff tile-handoff cluster-handoff tile-b0-handoff cluster-b0-handoff

# The top's LEF and Liberty, one corner a session: database, SPEF, tile views, output folder
cluster_handoff_views = $(foreach corner,SS TT FF,CLUSTER_DB=$(1) CLUSTER_SPEF=$(2) \
  CLUSTER_SDC=$(CLUSTER_SDC) TILE_VIEW_DIR=$(3) VIEW_CORNER=$(corner) VIEW_DIR=$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(CLUSTER_SHELL) $(CLUSTER_SCRIPTS)/cluster_views.tcl \
  > $(4)/views_$(corner).log 2>&1 || { tail -20 $(4)/views_$(corner).log; exit 1; };)

TILE_HANDOFF_SDC    = $(TILE_SDC) constraints/mxu_tile/func.sdc constraints/mxu_tile/shift.sdc
CLUSTER_HANDOFF_SDC = $(CLUSTER_SDC_FILES)

tile-handoff: $(CLUSTER_TILE_LEF) $(TILE_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_A0)/mxu_tile
	cp $(CLUSTER_VIEWS)/mxu_tile.lef $(CLUSTER_VIEWS)/mxu_tile_*.lib $(HANDOFF_A0)/mxu_tile/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_A0)/mxu_tile/mxu_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_A0)/mxu_tile/mxu_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_A0)/mxu_tile/mxu_tile.spef
	cp $(TILE_HANDOFF_SDC) $(HANDOFF_A0)/mxu_tile/

cluster-handoff: $(CLUSTER_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_A0)/mxu_cluster
	$(call cluster_handoff_views,$(CLUSTER_RESULTS)/6_final.odb,$(CLUSTER_RESULTS)/6_final.spef,$(CLUSTER_VIEWS),$(HANDOFF_A0)/mxu_cluster)
	cp $(CLUSTER_RESULTS)/6_final.gds $(HANDOFF_A0)/mxu_cluster/mxu_cluster.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(HANDOFF_A0)/mxu_cluster/mxu_cluster.v
	cp $(CLUSTER_RESULTS)/6_final.spef $(HANDOFF_A0)/mxu_cluster/mxu_cluster.spef
	cp $(CLUSTER_HANDOFF_SDC) $(HANDOFF_A0)/mxu_cluster/

# B0 is taken as the ECO left it (make b0), so these targets never start the ECO or rebuild A0.
# Its SDC folder holds the A0 files too, because each B0 mode sources its A0 mode.
tile-b0-handoff:
	mkdir -p $(HANDOFF_B0)/mxu_tile $(HANDOFF_B0)/eco
	cp $(B0_TILE_VIEWS)/mxu_tile.lef $(addprefix $(B0_TILE_VIEWS)/mxu_tile_,ss.lib tt.lib ff.lib) $(HANDOFF_B0)/mxu_tile/
	cp $(B0_RESULTS)/tile/mxu_tile_b0.gds $(HANDOFF_B0)/mxu_tile/mxu_tile.gds
	cp $(B0_TILE_NETLIST) $(HANDOFF_B0)/mxu_tile/mxu_tile.v
	cp $(B0_TILE_SPEF) $(HANDOFF_B0)/mxu_tile/mxu_tile.spef
	cp $(TILE_HANDOFF_SDC) constraints/mxu_tile/b0_func.sdc constraints/mxu_tile/b0_shift.sdc $(HANDOFF_B0)/mxu_tile/
	cp $(wildcard flow/eco/b0_*.tcl) flow/eco/b0.sdc flow/eco/README.rst $(HANDOFF_B0)/eco/

cluster-b0-handoff:
	mkdir -p $(HANDOFF_B0)/mxu_cluster $(HANDOFF_B0)/eco
	$(call cluster_handoff_views,$(B0_RESULTS)/cluster/mxu_cluster_b0.odb,$(B0_CLUSTER_SPEF),$(B0_TILE_VIEWS),$(HANDOFF_B0)/mxu_cluster)
	cp $(B0_RESULTS)/cluster/mxu_cluster_b0.gds $(HANDOFF_B0)/mxu_cluster/mxu_cluster.gds
	cp $(B0_CLUSTER_NETLIST) $(HANDOFF_B0)/mxu_cluster/mxu_cluster.v
	cp $(B0_CLUSTER_SPEF) $(HANDOFF_B0)/mxu_cluster/mxu_cluster.spef
	cp $(CLUSTER_HANDOFF_SDC) constraints/mxu_cluster/b0_func.sdc constraints/mxu_cluster/b0_shift.sdc $(HANDOFF_B0)/mxu_cluster/
	cp $(wildcard flow/eco/b0_*.tcl) flow/eco/b0.sdc flow/eco/README.rst $(HANDOFF_B0)/eco/

handoff: tile-handoff cluster-handoff tile-b0-handoff cluster-b0-handoff b1-handoff b2-handoff c0-handoff
