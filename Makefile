# Snowfall-MXU build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 8

# Tile sources and results
TILE_BUILD   ?= $(CURDIR)/build/tile
TILE_RTL     ?= $(if $(wildcard rtl/mxu_tile.f),$(shell sed -e 's|//.*||' rtl/mxu_tile.f),$(wildcard rtl/*.sv))
TILE_SDC     := constraints/mxu_tile/mxu_tile.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/mxu_tile.v
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/mxu_tile/base
TILE_SCRIPTS := flow/mxu_tile

# Tile outline, from the eight-column synthesis: 2,798 um2 of cells (about 3,130 with scan flops) and
# 3,745 um2 of SRAMs. About 15% more for the tree, repair and hold buffers gives 52% of a 156.06 x
# 91.80 um core (1.70:1). The twelve SRAMs take 100 um of its width, which leaves each a channel of
# about 4.6 um. The core's top must sit on the M4 grid (0.048 um) and on the rows (0.27 um) at once,
# which a 1.08 um margin and 8k+4 rows (here 340) give.
TILE_CORE_AREA ?= 1.08 1.08 157.14 92.88
TILE_DIE_AREA  ?= 0 0 158.22 93.96

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it is given here.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

include tools/tools.mk
include tools/equiv.mk
include tools/tile_bench.mk

TILE_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TILE_SCRIPTS)/config.mk \
            WORK_HOME=$(TILE_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
            TILE_NETLIST=$(TILE_NETLIST) TILE_CORE_AREA="$(TILE_CORE_AREA)" TILE_DIE_AREA="$(TILE_DIE_AREA)" \
            DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_FLOORPLAN_INPUTS = $(addprefix $(TILE_SCRIPTS)/,scan_swap.tcl pins.tcl macros.tcl pdn.tcl)
TILE_PLACE_INPUTS = $(TILE_SCRIPTS)/scan_stitch.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-ir tile-picture tile-checks tile-ci

tile-synth: $(TILE_NETLIST)

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_SCRIPTS)/config.mk
	$(TILE_FLOW) clean_synth synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_INPUTS)
	$(TILE_FLOW) do-floorplan
	DEF_INPUT=$@ DEF_OUTPUT=$(@:.odb=.def) $(LAYOUT_SHELL) $(TILE_SCRIPTS)/write_def.tcl

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_INPUTS)
	$(TILE_FLOW) do-place
	DEF_INPUT=$(TILE_RESULTS)/3_3_place_gp.odb DEF_OUTPUT=$(TILE_RESULTS)/3_3_place_gp.def \
	  $(LAYOUT_SHELL) $(TILE_SCRIPTS)/write_def.tcl
	DEF_INPUT=$@ DEF_OUTPUT=$(@:.odb=.def) $(LAYOUT_SHELL) $(TILE_SCRIPTS)/write_def.tcl

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb

# Reports and checks on the placed tile
TILE_RUN = $(TILE_FLOW) run
TILE_MODE_SDCS = $(TILE_SDC) constraints/mxu_tile/func.sdc constraints/mxu_tile/shift.sdc
tile_check = CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(2) \
  $(TILE_RUN) RUN_SCRIPT=$(CURDIR)/$(TILE_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(basename $(notdir $(2)))

tile-timing: $(TILE_RESULTS)/3_place.odb
	$(TILE_RUN) RUN_SCRIPT=$(CURDIR)/$(TILE_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=report_place

tile-ir: $(TILE_RESULTS)/3_place.odb
	$(TILE_RUN) RUN_SCRIPT=$(CURDIR)/$(TILE_SCRIPTS)/report_ir.tcl RUN_LOG_NAME_STEM=report_ir

tile-checks: $(TILE_RESULTS)/3_place.odb
	$(foreach sdc,$(TILE_MODE_SDCS),$(call tile_check,check_sdc,$(sdc)) && $(call tile_check,check_endpoints,$(sdc)) &&) \
	$(call tile_check,check_macros,$(TILE_SDC)) && $(call tile_check,check_supply,$(TILE_SDC))

tile-picture: $(TILE_BUILD)/mxu_tile_place.png

$(TILE_BUILD)/mxu_tile_place.png: $(TILE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TILE_RESULTS)/3_place.def PICTURE_PNG=$@ \
	  openroad -exit -no_init $(TILE_SCRIPTS)/picture.tcl

# CI: the tile from a clean folder through placement, then the checks
tile-ci:
	rm -rf $(CURDIR)/build/tile/ci
	$(MAKE) TILE_BUILD=$(CURDIR)/build/tile/ci tile-checks

# Clock tree, routing, fill and GDS
# These stages read their own settings on top of the placement's, so a change to them restarts at the tree.
TILE_BACKEND_FLOW = $(TILE_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TILE_SCRIPTS)/config_backend.mk
TILE_CTS_INPUTS = $(addprefix $(TILE_SCRIPTS)/,config_backend.mk cts_pre.tcl cts_post.tcl)
tile_def = DEF_INPUT=$(TILE_RESULTS)/$(1).odb DEF_OUTPUT=$(TILE_RESULTS)/$(1).def $(LAYOUT_SHELL) $(TILE_SCRIPTS)/write_def.tcl

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds tile-route-timing tile-route-picture

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CTS_INPUTS)
	$(TILE_BACKEND_FLOW) do-cts
	$(call tile_def,4_cts)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_BACKEND_FLOW) do-grt
	$(call tile_def,5_1_grt)

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tile_def,5_2_route)
	$(call tile_def,5_route)

# Sign-off reads this DEF, written from the database that the final report saves ahead of its extraction.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_BACKEND_FLOW) do-finish
	$(call tile_def,6_final)

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_BACKEND_FLOW) do-gds

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb
tile-gds: $(TILE_RESULTS)/6_final.gds

# Timing, clock tree and hold buffers of the routed tile on extracted parasitics, one corner a session
tile-route-timing: $(TILE_RESULTS)/6_final.odb
	$(foreach corner,slow fast,$(TILE_BACKEND_FLOW) CORNERS=$(corner) run \
	  RUN_SCRIPT=$(CURDIR)/$(TILE_SCRIPTS)/report_route.tcl RUN_LOG_NAME_STEM=report_route_$(corner) &&) true

tile-route-picture: $(TILE_BUILD)/mxu_tile_route.png

$(TILE_BUILD)/mxu_tile_route.png: $(TILE_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init $(TILE_SCRIPTS)/picture.tcl

# Cluster top
include flow/mxu_cluster/targets.mk

# Own checks of the final layouts and netlists
include flow/checks_targets.mk
include flow/checks_timing.mk
include flow/checks_ir.mk
include tools/netlist_sim.mk

# B0 ECO and its own checks
include flow/eco/b0.mk
include flow/eco/b0_checks.mk

# B1 functional ECO of the top
include flow/eco/b1.mk
include tools/b1_tools.mk

# B2 spare cells at both levels
include flow/eco/b2.mk
include tools/b2_tools.mk

# C0 metal-only ECO of the top
include flow/eco/c0_bench.mk
include flow/eco/c0.mk
include tools/c0_tools.mk
include tools/c0_synth.mk

# Mutant proofs, outside CI
include formal/formal.mk

# Sign-off of every level
# Each level is built to GDS, then the sign-off command and the own checks run on it. Every step
# runs even when one before it failed, and the target fails at the end if any did.
# B0 follows A0 at each level, and the top's B0 reads the B0 tile's views and sign-off report. B1
# changes the top alone and starts from the routed B0 top. B2 starts from the B0 tile and the B1 top.
SIGNOFF_TILE_STEPS       = tile-gds signoff-tile tile-targets tile-clock-slew tile-scan-flush tile-reset-x \
                           tile-route-timing
SIGNOFF_CLUSTER_STEPS    = cluster-gds signoff-cluster cluster-targets cluster-clock-slew cluster-scan-flush \
                           cluster-reset-x cluster-reset-reach cluster-ir cluster-ir-vias flat-timing
SIGNOFF_B0_TILE_STEPS    = tile-b0 signoff-tile-b0 $(B0_TILE_CHECKS)
SIGNOFF_B0_CLUSTER_STEPS = cluster-b0 signoff-cluster-b0 $(B0_CLUSTER_CHECKS)
SIGNOFF_B1_CLUSTER_STEPS = cluster-b1 b1-bench signoff-cluster-b1 $(B1_CLUSTER_CHECKS)
SIGNOFF_B2_TILE_STEPS    = tile-b2 signoff-tile-b2 $(B2_TILE_CHECKS)
SIGNOFF_B2_CLUSTER_STEPS = cluster-b2 signoff-cluster-b2 $(B2_CLUSTER_CHECKS)
SIGNOFF_C0_CLUSTER_STEPS = cluster-c0 c0-bench c0-fence-sweep signoff-cluster-c0 $(C0_CLUSTER_CHECKS)

.PHONY: signoff signoff-tile signoff-cluster signoff-tile-b0 signoff-cluster-b0

# --record renews runs/signoff.csv from a release run, which is then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(NUM_CORES)

signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(1)

signoff-tile:
	$(call signoff_run,mxu_tile)

signoff-cluster:
	$(call signoff_run,mxu_cluster)

signoff-tile-b0:
	$(call signoff_run,mxu_tile_b0)

signoff-cluster-b0:
	$(call signoff_run,mxu_cluster_b0)

# The steps run in three lanes, tiles, the tops of A0 to B1, and the tops of B2 and C0
# (scripts/signoff_lanes.sh), each step's output in build/signoff_steps/<step>.log. SIGNOFF_JOBS sets
# the sign-off runs' threads apart from the layout's NUM_CORES, which the layouts' figures depend on.
signoff:
	SIGNOFF_MARKS=$(CURDIR)/build/signoff_steps MAKE="$(MAKE)" \
	  TILE_A0="$(SIGNOFF_TILE_STEPS)" CLUSTER_A0="$(SIGNOFF_CLUSTER_STEPS)" \
	  TILE_B0="$(SIGNOFF_B0_TILE_STEPS)" CLUSTER_B0="$(SIGNOFF_B0_CLUSTER_STEPS)" \
	  CLUSTER_B1="$(SIGNOFF_B1_CLUSTER_STEPS)" TILE_B2="$(SIGNOFF_B2_TILE_STEPS)" \
	  CLUSTER_B2="$(SIGNOFF_B2_CLUSTER_STEPS)" CLUSTER_C0="$(SIGNOFF_C0_CLUSTER_STEPS)" scripts/signoff_lanes.sh

# Continuous integration
# The README's test command. Every step fails the target on its own failure.
CI_TILE_BUILD := $(CURDIR)/build/tile/ci
CI_TILE_RESULTS := $(CI_TILE_BUILD)/orfs/results/asap7/mxu_tile/base
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-tile ci-floorplan ci-cluster

ci: ci-model ci-function bench-simulator ci-tile ci-floorplan ci-cluster
	@echo "ci: 6 passed, 0 failed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

ci-function:
	$(SIGNOFF) run signoff/mxu_tile.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_tile_function
	$(SIGNOFF) run signoff/mxu_cluster.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_cluster_function

ci-tile:
	$(MAKE) tile-ci
	$(MAKE) TILE_BUILD=$(CI_TILE_BUILD) tile-equiv
	$(SIGNOFF) run signoff/mxu_tile.toml --early $(CI_TILE_RESULTS)/3_place.def -j $(NUM_CORES) --out build/signoff/ci_tile_early

# The floorplan check must pass on the placed tile and fail on a copy with its macros turned over.
ci-floorplan:
	python3 scripts/check_floorplan.py --level mxu_tile --def $(CI_TILE_RESULTS)/3_place.def --config flow/mxu_tile/config.mk
	sed -e '/fakeram7_256x32\|fakeregfile_64x64/s/ N ;/ S ;/' $(CI_TILE_RESULTS)/3_place.def > $(CI_TILE_BUILD)/bad_orientation.def
	! python3 scripts/check_floorplan.py --level mxu_tile --def $(CI_TILE_BUILD)/bad_orientation.def --config flow/mxu_tile/config.mk > $(CI_TILE_BUILD)/bad_orientation.log
	grep -q "FAIL macro_orientation" $(CI_TILE_BUILD)/bad_orientation.log

ci-cluster:
	$(MAKE) cluster-ci CLUSTER_TILE_DB=$(CI_TILE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/mxu_cluster.toml --early $(CLUSTER_NETLIST) -j $(NUM_CORES) --out build/signoff/ci_cluster_early
