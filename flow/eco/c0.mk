# Revision C0: a metal-only ECO of the routed B2 top that fixes the fence-cycle landing
# Its sources come from flow/eco/c0_bench.mk. The tile is B2's.
C0_CLUSTER_RTL = $(addprefix $(C0_SOURCES)/,$(CLUSTER_RTL))
C0_NETLIST     = $(C0_BUILD)/synth/mxu_cluster.v
C0_CLUSTER_OUT = $(C0_BUILD)/cluster
C0_CLUSTER_GDS = $(C0_CLUSTER_OUT)/mxu_cluster_c0.gds
C0_CLUSTER_DEF = $(C0_CLUSTER_OUT)/mxu_cluster_c0.def

.PHONY: c0-synth cluster-c0 c0

c0-synth: $(C0_NETLIST)

# The routed B2 top, copied with its extraction last, since the patch session checks that the SPEF is
# not older than the database
$(C0_BUILD)/base/mxu_cluster_b2.spef: $(B2_CLUSTER_GDS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(B2_CLUSTER_OUT)/mxu_cluster_b2.odb $(@D)/
	cp $(B2_CLUSTER_OUT)/mxu_cluster_b2.spef $(@D)/

# The ECO rewires one spare AND3 and repairs nothing, so no cell is added, resized or moved, and the
# route holds every net that the patch leaves alone.
C0_CLUSTER_ENV = $(call eco_env,$(C0_CLUSTER_OUT),$(C0_BUILD)/base/mxu_cluster_b2.odb,mxu_cluster, \
  $(call eco_flow_var,$(CLUSTER_FLOW),WC_NLDM_LIB_FILES) $(B2_TILE_VIEWS)/mxu_tile_ss.lib, \
  $(call eco_flow_var,$(CLUSTER_FLOW),BC_NLDM_LIB_FILES) $(B2_TILE_VIEWS)/mxu_tile_ff.lib, \
  $(call eco_lefs,$(B2_CLUSTER_FLOW))) ECO_REVISION=C0 ECO_BASE=B2 \
  ECO_PATCH=$(CURDIR)/flow/eco/c0_rewire.tcl ECO_HOLD=all
C0_SCRIPTS = $(addprefix $(CURDIR)/flow/eco/,b0_common.tcl c0_eco.tcl c0_rewire.tcl b0_route.tcl b0_finish.tcl b0.sdc)

$(C0_CLUSTER_GDS): $(C0_BUILD)/base/mxu_cluster_b2.spef $(C0_SCRIPTS) $(B2_TILE_GDS) $(B2_TILE_LEF) $(B2_TILE_LIBS)
	$(call eco_run,$(C0_CLUSTER_OUT),$(C0_BUILD)/base/mxu_cluster_b2.odb,$(C0_CLUSTER_ENV),,c0_eco)
	cat $(C0_CLUSTER_OUT)/rewire.txt
	$(call eco_gds,$(C0_CLUSTER_OUT),mxu_cluster,$(B2_CLUSTER_FLOW),c0)

# C0's build includes its synthesized netlist, which its sign-off run reads and its layout doesn't.
cluster-c0: $(C0_CLUSTER_GDS) $(C0_NETLIST)
c0: cluster-c0

# Own checks of C0
# B0's checks on C0's files against B2, with every cell and fill cell in place and only the nets whose
# cells changed routed again, and the spare check with the spares that the patch used.
C0_CHECKS_RUN = $(MAKE) --no-print-directory B0_CHECKS=$(C0_BUILD)/checks \
  B0_TILE_DEF=$(B2_TILE_DEF) B0_TILE_SPEF=$(B2_TILE_OUT)/mxu_tile_b2.spef \
  B0_TILE_NETLIST=$(B2_TILE_OUT)/mxu_tile_b2.v B0_TILE_VIEWS=$(B2_TILE_VIEWS) \
  B0_CLUSTER_DEF=$(C0_CLUSTER_DEF) B0_CLUSTER_SPEF=$(C0_CLUSTER_OUT)/mxu_cluster_c0.spef \
  B0_CLUSTER_NETLIST=$(C0_CLUSTER_OUT)/mxu_cluster_c0.v B0_CLUSTER_DB=$(C0_CLUSTER_OUT)/mxu_cluster_c0.odb \
  B0_A0_CLUSTER_DEF=$(B2_CLUSTER_DEF) B0_ECO_CHECK_FLAGS=--metal-only \
  B0_IR_POWER=$(CURDIR)/build/signoff/mxu_cluster_c0/power/instances.tsv \
  B0_IR_TILE_REPORT=$(CURDIR)/build/signoff/mxu_tile_b2/report.json

C0_CLUSTER_CHECKS = cluster-c0-spares $(subst b0,c0,$(B0_CLUSTER_CHECKS))

.PHONY: cluster-c0-spares cluster-c0-spares-bad-input $(filter-out %-spares,$(C0_CLUSTER_CHECKS)) signoff-cluster-c0

cluster-c0-spares:
	$(SPARE_PLAN) check --level mxu_cluster --def $(C0_CLUSTER_DEF) --lef $(B2_TILE_LEF) \
	  --used $(C0_CLUSTER_OUT)/spares_used.txt

# Without the list of used spares, the rewired AND3 must fail the tie rule.
cluster-c0-spares-bad-input:
	mkdir -p $(C0_BUILD)/checks
	! $(SPARE_PLAN) check --level mxu_cluster --def $(C0_CLUSTER_DEF) --lef $(B2_TILE_LEF) \
	  > $(C0_BUILD)/checks/spares_bad.txt
	grep "^FAIL ties" $(C0_BUILD)/checks/spares_bad.txt
	@echo "cluster-c0-spares-bad-input: the used spare fails the tie rule when it is not listed, as it must"

# B2 added cells and moved fill, so it must fail the metal-only rule against B1.
.PHONY: c0-eco-check-bad-input
c0-eco-check-bad-input:
	mkdir -p $(C0_BUILD)/checks
	! $(CHECK_B0_ECO) --a0 $(B1_CLUSTER_DEF) --b0 $(B2_CLUSTER_DEF) --lef $(B2_TILE_LEF) --metal-only \
	  > $(C0_BUILD)/checks/eco_check_bad.txt
	grep "^FAIL frozen_placement" $(C0_BUILD)/checks/eco_check_bad.txt
	@echo "c0-eco-check-bad-input: B2 against B1 fails the metal-only rule, as it must"

$(filter-out %-spares,$(C0_CLUSTER_CHECKS)):
	$(C0_CHECKS_RUN) $(subst c0,b0,$@)

signoff-cluster-c0:
	$(call signoff_run,mxu_cluster_c0)

# Picture of the nets that C0 routed again, with their cells
.PHONY: c0-picture
c0-picture: $(C0_CLUSTER_GDS)
	PICTURE_DEF=$(C0_CLUSTER_DEF) PICTURE_PNG=$(C0_BUILD)/mxu_cluster_c0_nets.png PICTURE_LEFS="$(B2_TILE_LEF)" \
	  PICTURE_NETS="$$(sed -n 's/^Nets to route again: [0-9]* (\(.*\))$$/\1/p' $(C0_CLUSTER_OUT)/eco.log | tr -d ',')" \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(CLUSTER_CORES) $(CURDIR)/flow/eco/eco_picture.tcl

# Hand-off of C0, with B2's tile copied so that the revision's folder is whole
HANDOFF_C0 := $(HANDOFF)/c0
.PHONY: c0-handoff

c0-handoff: b2-handoff
	mkdir -p $(HANDOFF_C0)/mxu_tile $(HANDOFF_C0)/mxu_cluster $(HANDOFF_C0)/eco/b1 $(HANDOFF_C0)/eco/c0
	cp -r $(HANDOFF_B2)/mxu_tile/. $(HANDOFF_C0)/mxu_tile/
	$(call cluster_handoff_views,$(C0_CLUSTER_OUT)/mxu_cluster_c0.odb,$(C0_CLUSTER_OUT)/mxu_cluster_c0.spef,$(B2_TILE_VIEWS),$(HANDOFF_C0)/mxu_cluster)
	cp $(C0_CLUSTER_GDS) $(HANDOFF_C0)/mxu_cluster/mxu_cluster.gds
	cp $(C0_CLUSTER_OUT)/mxu_cluster_c0.v $(HANDOFF_C0)/mxu_cluster/mxu_cluster.v
	cp $(C0_CLUSTER_OUT)/mxu_cluster_c0.spef $(HANDOFF_C0)/mxu_cluster/mxu_cluster.spef
	cp $(C0_CLUSTER_DEF) $(HANDOFF_C0)/mxu_cluster/mxu_cluster.def
	cp $(CLUSTER_HANDOFF_SDC) constraints/mxu_cluster/b0_func.sdc constraints/mxu_cluster/b0_shift.sdc $(HANDOFF_C0)/mxu_cluster/
	cp flow/eco/*.tcl flow/eco/b0.sdc flow/eco/README.rst $(C0_CLUSTER_OUT)/rewire.txt $(HANDOFF_C0)/eco/
	cp eco/b1/* $(HANDOFF_C0)/eco/b1/
	cp eco/c0/* $(HANDOFF_C0)/eco/c0/
