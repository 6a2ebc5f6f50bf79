# Revision B1: a functional ECO of the top on a copy of the routed B0 top
# The patches in eco/b1 apply to copies of rtl/ and tb/, so A0 and B0 still build from the originals.
B1_BUILD       = $(CURDIR)/build/b1
B1_SOURCES     = $(B1_BUILD)/src
B1_PATCHES     = eco/b1/rtl.patch $(sort $(wildcard eco/b1/tb*.patch))
B1_STAMP       = $(B1_SOURCES)/patched.stamp
B1_CLUSTER_RTL = $(addprefix $(B1_SOURCES)/,$(CLUSTER_RTL))
B1_NETLIST     = $(B1_BUILD)/synth/mxu_cluster.v
B1_CONES       = $(B1_BUILD)/cones.tcl
B1_BASE        = $(B1_BUILD)/base
B1_CLUSTER_OUT = $(B1_BUILD)/cluster
B1_CLUSTER_GDS = $(B1_CLUSTER_OUT)/mxu_cluster_b1.gds
B1_CLUSTER_DEF = $(B1_CLUSTER_OUT)/mxu_cluster_b1.def

.PHONY: b1-sources b1-synth cluster-b1 b1 b1-bench interlock-release

# Patched copies of rtl/, tb/ and macros/: folder, patches
SOURCE_FILES = $(CLUSTER_RTL) $(wildcard tb/*.sv tb/*.f macros/*.sv)

define patched_sources
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb macros $(1)/
for patch in $(2); do patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
touch $@
endef

$(B1_STAMP): $(B1_PATCHES) $(SOURCE_FILES)
	$(call patched_sources,$(B1_SOURCES),$(B1_PATCHES))

# Release 1.0 with the drain interlock assertion alone, which B1's patch also carries
INTERLOCK_SOURCES = $(CURDIR)/build/interlock_check
INTERLOCK_STAMP   = $(INTERLOCK_SOURCES)/patched.stamp

$(INTERLOCK_STAMP): eco/b1/interlock_check.patch $(SOURCE_FILES)
	$(call patched_sources,$(INTERLOCK_SOURCES),eco/b1/interlock_check.patch)

b1-sources: $(B1_STAMP)
b1-synth: $(B1_NETLIST)

# The routed B0 top, copied with its extraction last, since the repair session checks that the SPEF is
# not older than the database
$(B1_BASE)/mxu_cluster_b0.spef: $(ECO_CLUSTER_GDS)
	rm -rf $(B1_BASE) && mkdir -p $(B1_BASE)
	cp $(ECO_CLUSTER_OUT)/mxu_cluster_b0.odb $(B1_BASE)/
	cp $(ECO_CLUSTER_OUT)/mxu_cluster_b0.spef $(B1_BASE)/

# Input cones of the changed registers, from the patched top's synthesis
$(B1_CONES): $(B1_NETLIST) eco/b1/registers.txt flow/eco/b1_cones.py $(ECO_CLUSTER_GDS) $(ECO_TILE_LEF)
	python3 flow/eco/b1_cones.py --netlist $(B1_NETLIST) --base $(ECO_CLUSTER_OUT)/mxu_cluster_b0.v \
	  --registers eco/b1/registers.txt --lef $(call eco_lefs,$(ECO_CLUSTER_FLOW)) $(ECO_TILE_LEF) --tcl $@

# The ECO: the patch, then B0's repair, route with the clock wiring held, extraction and checks
# The new nets have no extraction until the route, and the first run (b1-eco-1) read six pins up to
# 117.5 ps after it, where the repair had aimed 10% under the limit. B1 keeps 25% in hand.
B1_SLEW_MARGIN ?= 25
B1_CLUSTER_ENV = $(call ECO_CLUSTER_ENV,$(1),$(B1_BASE)/mxu_cluster_b0.odb) ECO_REVISION=B1 ECO_BASE=B0 \
  ECO_PATCH=$(CURDIR)/flow/eco/b1_patch.tcl ECO_CONES=$(B1_CONES) ECO_SLEW_MARGIN=$(B1_SLEW_MARGIN)

$(B1_CLUSTER_GDS): $(B1_CONES) $(B1_BASE)/mxu_cluster_b0.spef $(ECO_SCRIPTS) flow/eco/b1_patch.tcl
	$(call eco_run,$(B1_CLUSTER_OUT),$(B1_BASE)/mxu_cluster_b0.odb,$(call B1_CLUSTER_ENV,$(B1_CLUSTER_OUT)))
	$(call eco_gds,$(B1_CLUSTER_OUT),mxu_cluster,$(ECO_CLUSTER_FLOW),b1)

cluster-b1: $(B1_CLUSTER_GDS)
b1: cluster-b1

# Every bench run of B1's design file on the patched sources, and release 1.0's runs under the
# interlock assertion
b1-bench: $(B1_STAMP)
	BENCH_OUT=$(B1_BUILD)/bench tools/bench_simulator.sh $(CURDIR)/designs/mxu_cluster_b1.json $(B1_SOURCES)

interlock-release: $(INTERLOCK_STAMP)
	BENCH_OUT=$(CURDIR)/build/interlock_release tools/bench_simulator.sh $(CURDIR)/designs/mxu_cluster.json \
	  $(INTERLOCK_SOURCES)

# Own checks of B1: the B0 checks of the top on B1's files, against the B0 top, with the B0 tile
B1_CHECKS_RUN = $(MAKE) --no-print-directory B0_CHECKS=$(B1_BUILD)/checks \
  B0_TILE_DEF=$(ECO_TILE_OUT)/mxu_tile_b0.def B0_TILE_SPEF=$(ECO_TILE_OUT)/mxu_tile_b0.spef \
  B0_TILE_NETLIST=$(ECO_TILE_OUT)/mxu_tile_b0.v B0_TILE_VIEWS=$(ECO_TILE_VIEWS) \
  B0_CLUSTER_DEF=$(B1_CLUSTER_DEF) B0_CLUSTER_SPEF=$(B1_CLUSTER_OUT)/mxu_cluster_b1.spef \
  B0_CLUSTER_NETLIST=$(B1_CLUSTER_OUT)/mxu_cluster_b1.v B0_CLUSTER_DB=$(B1_CLUSTER_OUT)/mxu_cluster_b1.odb \
  B0_A0_CLUSTER_DEF=$(ECO_CLUSTER_OUT)/mxu_cluster_b0.def \
  B0_IR_POWER=$(CURDIR)/build/signoff/mxu_cluster_b1/power/instances.tsv

B1_CLUSTER_CHECKS = $(subst b0,b1,$(B0_CLUSTER_CHECKS))

.PHONY: $(B1_CLUSTER_CHECKS) cluster-b1-checks signoff-cluster-b1

$(B1_CLUSTER_CHECKS):
	$(B1_CHECKS_RUN) $(subst b1,b0,$@)

cluster-b1-checks: $(B1_CLUSTER_CHECKS)

signoff-cluster-b1:
	$(call signoff_run,mxu_cluster_b1)

# Hand-off of B1, as the ECO left it. The tile is B0's, copied so that the revision's folder is whole.
HANDOFF_B1 := $(HANDOFF)/b1
.PHONY: b1-handoff

b1-handoff:
	mkdir -p $(HANDOFF_B1)/mxu_tile $(HANDOFF_B1)/mxu_cluster $(HANDOFF_B1)/eco
	cp $(ECO_TILE_VIEWS)/mxu_tile.lef $(ECO_TILE_LIBS) $(HANDOFF_B1)/mxu_tile/
	cp $(ECO_TILE_GDS) $(HANDOFF_B1)/mxu_tile/mxu_tile.gds
	cp $(ECO_TILE_OUT)/mxu_tile_b0.v $(HANDOFF_B1)/mxu_tile/mxu_tile.v
	cp $(ECO_TILE_OUT)/mxu_tile_b0.spef $(HANDOFF_B1)/mxu_tile/mxu_tile.spef
	cp $(TILE_HANDOFF_SDC) constraints/mxu_tile/b0_func.sdc constraints/mxu_tile/b0_shift.sdc $(HANDOFF_B1)/mxu_tile/
	$(call cluster_handoff_views,$(B1_CLUSTER_OUT)/mxu_cluster_b1.odb,$(B1_CLUSTER_OUT)/mxu_cluster_b1.spef,$(ECO_TILE_VIEWS),$(HANDOFF_B1)/mxu_cluster)
	cp $(B1_CLUSTER_GDS) $(HANDOFF_B1)/mxu_cluster/mxu_cluster.gds
	cp $(B1_CLUSTER_OUT)/mxu_cluster_b1.v $(HANDOFF_B1)/mxu_cluster/mxu_cluster.v
	cp $(B1_CLUSTER_OUT)/mxu_cluster_b1.spef $(HANDOFF_B1)/mxu_cluster/mxu_cluster.spef
	cp $(CLUSTER_HANDOFF_SDC) constraints/mxu_cluster/b0_func.sdc constraints/mxu_cluster/b0_shift.sdc $(HANDOFF_B1)/mxu_cluster/
	cp flow/eco/*.tcl flow/eco/b0.sdc flow/eco/b1_cones.py flow/eco/README.rst eco/b1/* $(HANDOFF_B1)/eco/

# Picture of B1's new cells and their wiring
.PHONY: b1-picture
b1-picture: $(B1_CLUSTER_GDS)
	PICTURE_DEF=$(B1_CLUSTER_DEF) PICTURE_PNG=$(B1_BUILD)/mxu_cluster_b1_cells.png \
	  PICTURE_BEFORE=$(B1_CLUSTER_OUT)/instances_before.txt PICTURE_LEFS="$(ECO_TILE_LEF)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(CLUSTER_CORES) $(CURDIR)/flow/eco/eco_picture.tcl
