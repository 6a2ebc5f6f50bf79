# Revision B2: spare cells in the routed B0 tile and the routed B1 top
# The spares change no function, so B2's tile is B0's design and B2's top is B1's patched design.
B2_BUILD        = $(CURDIR)/build/b2
B2_TILE_OUT     = $(B2_BUILD)/tile
B2_CLUSTER_OUT  = $(B2_BUILD)/cluster
B2_TILE_VIEWS   = $(B2_BUILD)/tile_views
B2_TILE_GDS     = $(B2_TILE_OUT)/mxu_tile_b2.gds
B2_TILE_DEF     = $(B2_TILE_OUT)/mxu_tile_b2.def
B2_TILE_LEF     = $(B2_TILE_VIEWS)/mxu_tile.lef
B2_TILE_LIBS    = $(addprefix $(B2_TILE_VIEWS)/mxu_tile_,ss.lib tt.lib ff.lib)
B2_CLUSTER_GDS  = $(B2_CLUSTER_OUT)/mxu_cluster_b2.gds
B2_CLUSTER_DEF  = $(B2_CLUSTER_OUT)/mxu_cluster_b2.def
B2_TILE_PLAN    = $(B2_BUILD)/plan/mxu_tile_spares.tcl
B2_CLUSTER_PLAN = $(B2_BUILD)/plan/mxu_cluster_spares.tcl
B2_SCRIPTS      = $(ECO_SCRIPTS) $(CURDIR)/flow/eco/b2_spares.tcl
SPARE_PLAN     := python3 scripts/spare_plan.py

.PHONY: tile-b2 cluster-b2 b2 b2-plans

# Spare plans, from the databases that each ECO starts from
$(B2_TILE_PLAN): $(ECO_TILE_GDS) scripts/spare_plan.py
	mkdir -p $(@D)
	$(SPARE_PLAN) plan --level mxu_tile --def $(ECO_TILE_OUT)/mxu_tile_b0.def --tcl $@

$(B2_CLUSTER_PLAN): $(B1_CLUSTER_GDS) scripts/spare_plan.py
	mkdir -p $(@D)
	$(SPARE_PLAN) plan --level mxu_cluster --def $(B1_CLUSTER_DEF) --lef $(ECO_TILE_LEF) --tcl $@

b2-plans: $(B2_TILE_PLAN) $(B2_CLUSTER_PLAN)

# The routed databases, each copied with its extraction last, since the repair session checks that the
# SPEF is not older than the database
$(B2_BUILD)/base/mxu_tile_b0.spef: $(ECO_TILE_GDS)
	mkdir -p $(@D)
	cp $(ECO_TILE_OUT)/mxu_tile_b0.odb $(@D)/
	cp $(ECO_TILE_OUT)/mxu_tile_b0.spef $(@D)/

$(B2_BUILD)/base/mxu_cluster_b1.spef: $(B1_CLUSTER_GDS)
	mkdir -p $(@D)
	cp $(B1_CLUSTER_OUT)/mxu_cluster_b1.odb $(@D)/
	cp $(B1_CLUSTER_OUT)/mxu_cluster_b1.spef $(@D)/

# B2 changes no existing net, so the repair only mends a limit that the spares would break. With B0's
# margins it resized and buffered 12 nets that B0's sign-off passes between 90 and 100 ps (b2-eco-1).
# The route holds every routed net, since with the clock nets alone held it moved 17 signal nets of
# the tile beside the spares (b2-eco-2).
B2_MARGINS = ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_HOLD=all

# The tile's ECO on the B0 tile, then its views at SS, TT and FF
B2_TILE_ENV = $(call ECO_TILE_ENV,$(B2_TILE_OUT),$(B2_BUILD)/base/mxu_tile_b0.odb) ECO_REVISION=B2 ECO_BASE=B0 \
  ECO_PATCH=$(CURDIR)/flow/eco/b2_spares.tcl ECO_SPARES=$(B2_TILE_PLAN) $(B2_MARGINS)

$(B2_TILE_GDS): $(B2_TILE_PLAN) $(B2_BUILD)/base/mxu_tile_b0.spef $(B2_SCRIPTS)
	$(call eco_run,$(B2_TILE_OUT),$(B2_BUILD)/base/mxu_tile_b0.odb,$(B2_TILE_ENV))
	$(call eco_gds,$(B2_TILE_OUT),mxu_tile,$(TILE_BACKEND_FLOW),b2)

$(B2_TILE_LEF) $(B2_TILE_LIBS) &: $(B2_TILE_GDS) $(CLUSTER_SCRIPTS)/tile_views.tcl $(TILE_SDC)
	mkdir -p $(B2_TILE_VIEWS)
	$(foreach corner,SS TT FF,TILE_DB=$(B2_TILE_OUT)/mxu_tile_b2.odb TILE_SPEF=$(B2_TILE_OUT)/mxu_tile_b2.spef \
	  TILE_SDC=$(TILE_SDC) VIEW_CORNER=$(corner) VIEW_DIR=$(B2_TILE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ECO_SHELL) $(CLUSTER_SCRIPTS)/tile_views.tcl > $(B2_TILE_VIEWS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(B2_TILE_VIEWS)/views_$(corner).log; exit 1; };)

# The top's ECO on the B1 top, timed against B2's tile views and merged with B2's tile
B2_CLUSTER_FLOW = $(CLUSTER_BACKEND_FLOW) CLUSTER_TILE_LEF=$(B2_TILE_LEF) CLUSTER_TILE_GDS=$(B2_TILE_GDS)
B2_CLUSTER_ENV = $(call eco_env,$(B2_CLUSTER_OUT),$(B2_BUILD)/base/mxu_cluster_b1.odb,mxu_cluster, \
  $(call eco_flow_var,$(CLUSTER_FLOW),WC_NLDM_LIB_FILES) $(B2_TILE_VIEWS)/mxu_tile_ss.lib, \
  $(call eco_flow_var,$(CLUSTER_FLOW),BC_NLDM_LIB_FILES) $(B2_TILE_VIEWS)/mxu_tile_ff.lib, \
  $(call eco_lefs,$(B2_CLUSTER_FLOW))) ECO_REVISION=B2 ECO_BASE=B1 \
  ECO_PATCH=$(CURDIR)/flow/eco/b2_spares.tcl ECO_SPARES=$(B2_CLUSTER_PLAN) $(B2_MARGINS)

$(B2_CLUSTER_GDS): $(B2_CLUSTER_PLAN) $(B2_BUILD)/base/mxu_cluster_b1.spef $(B2_SCRIPTS) $(B2_TILE_GDS) \
                   $(B2_TILE_LEF) $(B2_TILE_LIBS)
	$(call eco_run,$(B2_CLUSTER_OUT),$(B2_BUILD)/base/mxu_cluster_b1.odb,$(B2_CLUSTER_ENV))
	$(call eco_gds,$(B2_CLUSTER_OUT),mxu_cluster,$(B2_CLUSTER_FLOW),b2)

tile-b2: $(B2_TILE_GDS) $(B2_TILE_LEF)
cluster-b2: $(B2_CLUSTER_GDS)
b2: tile-b2 cluster-b2

# Own checks of B2
# The spare check, B0's checks on B2's files against the revision before, with no existing cell moved,
# and the map of B1's added cells onto the top's spares.
B2_CHECKS = $(B2_BUILD)/checks
B2_CHECKS_RUN = $(MAKE) --no-print-directory B0_CHECKS=$(B2_CHECKS) \
  B0_TILE_DEF=$(B2_TILE_DEF) B0_TILE_SPEF=$(B2_TILE_OUT)/mxu_tile_b2.spef \
  B0_TILE_NETLIST=$(B2_TILE_OUT)/mxu_tile_b2.v B0_TILE_VIEWS=$(B2_TILE_VIEWS) \
  B0_CLUSTER_DEF=$(B2_CLUSTER_DEF) B0_CLUSTER_SPEF=$(B2_CLUSTER_OUT)/mxu_cluster_b2.spef \
  B0_CLUSTER_NETLIST=$(B2_CLUSTER_OUT)/mxu_cluster_b2.v B0_CLUSTER_DB=$(B2_CLUSTER_OUT)/mxu_cluster_b2.odb \
  B0_A0_TILE_DEF=$(ECO_TILE_OUT)/mxu_tile_b0.def B0_A0_CLUSTER_DEF=$(B1_CLUSTER_DEF) \
  B0_ECO_CHECK_FLAGS=--frozen-placement \
  B0_IR_POWER=$(CURDIR)/build/signoff/mxu_cluster_b2/power/instances.tsv \
  B0_IR_TILE_REPORT=$(CURDIR)/build/signoff/mxu_tile_b2/report.json

B2_TILE_CHECKS    = tile-b2-spares $(subst b0,b2,$(B0_TILE_CHECKS))
B2_CLUSTER_CHECKS = cluster-b2-spares b2-spare-carry $(subst b0,b2,$(B0_CLUSTER_CHECKS))

.PHONY: tile-b2-spares cluster-b2-spares b2-spare-carry b2-spares-bad-input $(filter-out %-spares b2-spare-carry,$(B2_TILE_CHECKS) $(B2_CLUSTER_CHECKS)) \
        signoff-tile-b2 signoff-cluster-b2

tile-b2-spares:
	$(SPARE_PLAN) check --level mxu_tile --def $(B2_TILE_DEF)

cluster-b2-spares:
	$(SPARE_PLAN) check --level mxu_cluster --def $(B2_CLUSTER_DEF) --lef $(B2_TILE_LEF)

b2-spare-carry:
	python3 scripts/spare_carry.py --before $(ECO_CLUSTER_OUT)/mxu_cluster_b0.def --after $(B1_CLUSTER_DEF) \
	  --spares $(B2_CLUSTER_DEF) --lef $(ECO_TILE_LEF)

$(filter-out %-spares b2-spare-carry,$(B2_TILE_CHECKS) $(B2_CLUSTER_CHECKS)):
	$(B2_CHECKS_RUN) $(subst b2,b0,$@)

# B1's cones synthesized onto the spare kinds alone, then carried onto B2's spares as b2-spare-carry
# carries B1's own cells. Each cone cell stands at the mean place of B1's added cells in the cones of
# its registers. The layouts and tile views are read below B2_INPUTS, the project's build unless a
# make call names another.
B2_INPUTS           ?= $(CURDIR)/build
b2_input             = $(patsubst $(CURDIR)/build/%,$(B2_INPUTS)/%,$(1))
SPARE_SYNTH          = $(B2_BUILD)/spare_synth
SPARE_SYNTH_NETLIST  = $(SPARE_SYNTH)/mxu_cluster.v
SPARE_SYNTH_TILE_LIB = $(call b2_input,$(ECO_TILE_VIEWS))/mxu_tile_ss.lib
SPARE_SYNTH_TILE_LEF = $(call b2_input,$(ECO_TILE_LEF))
SPARE_SYNTH_CELLS    = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); import spare_plan; \
                         print(*dict(spare_plan.KINDS).values(), spare_plan.TIE_MASTER)')
SPARE_SYNTH_CARRY    = python3 scripts/spare_carry.py --before $(call b2_input,$(ECO_CLUSTER_OUT))/mxu_cluster_b0.def \
                         --after $(call b2_input,$(B1_CLUSTER_DEF)) --lef $(SPARE_SYNTH_TILE_LEF) \
                         --cells $(SPARE_SYNTH)/cells.txt --kinds

$(SPARE_SYNTH)/cones.tcl $(SPARE_SYNTH)/cells.txt &: $(SPARE_SYNTH_NETLIST) eco/b1/registers.txt flow/eco/b1_cones.py
	python3 flow/eco/b1_cones.py --netlist $(SPARE_SYNTH_NETLIST) \
	  --base $(call b2_input,$(ECO_CLUSTER_OUT))/mxu_cluster_b0.v --registers eco/b1/registers.txt \
	  --lef $(call eco_flow_var,$(CLUSTER_FLOW),TECH_LEF) $(call eco_flow_var,$(CLUSTER_FLOW),SC_LEF) \
	  $(SPARE_SYNTH_TILE_LEF) --tcl $(SPARE_SYNTH)/cones.tcl --members $(SPARE_SYNTH)/cells.txt

.PHONY: b2-spare-synth b2-spare-synth-bad-input

b2-spare-synth: $(SPARE_SYNTH)/cells.txt
	for master in $$(awk '{ print $$2 }' $< | sort -u); do \
	  case " $(SPARE_SYNTH_CELLS) " in *" $$master "*) ;; *) echo "FAIL cones: $$master is no spare kind"; exit 1;; esac; \
	done
	$(SPARE_SYNTH_CARRY) --spares $(call b2_input,$(B2_CLUSTER_DEF)) > $(SPARE_SYNTH)/carry.txt \
	  || { cat $(SPARE_SYNTH)/carry.txt; exit 1; }
	cat $(SPARE_SYNTH)/carry.txt

# The carry must fail where the cells have no spare within reach, here 5 um
b2-spare-synth-bad-input: $(SPARE_SYNTH)/cells.txt
	! $(SPARE_SYNTH_CARRY) --spares $(call b2_input,$(B2_CLUSTER_DEF)) --reach 5 > $(SPARE_SYNTH)/carry_bad.txt
	grep "^FAIL carry" $(SPARE_SYNTH)/carry_bad.txt
	@echo "b2-spare-synth-bad-input: the spare-kind cones are not carried with a reach of 5 um, as they must not be"

# The spare check must fail on a tile whose first group lost its flop and whose second group's
# inverter was moved into the channel between the first two weight banks, and the chain trace, which
# lets spare flops stand off the chains, must fail on a spare flop that lost its prefix.
B2_BAD = $(B2_BUILD)/bad_input
b2-spares-bad-input:
	rm -rf $(B2_BAD) && mkdir -p $(B2_BAD)
	sed -e '/^ *- spare_g0_flop_0 /d' -e '/^ *- spare_g1_inv_0 /s/( [0-9]* [0-9]* )/( 16000 60000 )/' \
	  $(B2_TILE_DEF) > $(B2_BAD)/mxu_tile_b2.def
	! $(SPARE_PLAN) check --level mxu_tile --def $(B2_BAD)/mxu_tile_b2.def > $(B2_BAD)/check.log
	grep -q "^FAIL group_mix" $(B2_BAD)/check.log
	grep -q "^FAIL keep_outs" $(B2_BAD)/check.log
	sed -e 's/ spare_g0_flop_0 / stray_g0_flop_0 /' $(B2_TILE_OUT)/mxu_tile_b2.v > $(B2_BAD)/mxu_tile_b2.v
	! python3 scripts/scan_chains.py $(B2_BAD)/mxu_tile_b2.v --top mxu_tile > $(B2_BAD)/chains.log
	grep -q "SCAN TRACE FAIL scan flop stray_g0_flop_0 is on no chain" $(B2_BAD)/chains.log
	@echo "b2-spares-bad-input: the spare check fails on the broken tile, and the chain trace on a renamed spare flop, as they must"

signoff-tile-b2:
	$(call signoff_run,mxu_tile_b2)

signoff-cluster-b2:
	$(call signoff_run,mxu_cluster_b2)

# Hand-off of B2, as the ECO left it
HANDOFF_B2 := $(HANDOFF)/b2
.PHONY: b2-handoff

b2-handoff:
	mkdir -p $(HANDOFF_B2)/mxu_tile $(HANDOFF_B2)/mxu_cluster $(HANDOFF_B2)/eco
	cp $(B2_TILE_LEF) $(B2_TILE_LIBS) $(HANDOFF_B2)/mxu_tile/
	cp $(B2_TILE_GDS) $(HANDOFF_B2)/mxu_tile/mxu_tile.gds
	cp $(B2_TILE_OUT)/mxu_tile_b2.v $(HANDOFF_B2)/mxu_tile/mxu_tile.v
	cp $(B2_TILE_OUT)/mxu_tile_b2.spef $(HANDOFF_B2)/mxu_tile/mxu_tile.spef
	cp $(B2_TILE_DEF) $(HANDOFF_B2)/mxu_tile/mxu_tile.def
	cp $(TILE_HANDOFF_SDC) constraints/mxu_tile/b0_func.sdc constraints/mxu_tile/b0_shift.sdc $(HANDOFF_B2)/mxu_tile/
	$(call cluster_handoff_views,$(B2_CLUSTER_OUT)/mxu_cluster_b2.odb,$(B2_CLUSTER_OUT)/mxu_cluster_b2.spef,$(B2_TILE_VIEWS),$(HANDOFF_B2)/mxu_cluster)
	cp $(B2_CLUSTER_GDS) $(HANDOFF_B2)/mxu_cluster/mxu_cluster.gds
	cp $(B2_CLUSTER_OUT)/mxu_cluster_b2.v $(HANDOFF_B2)/mxu_cluster/mxu_cluster.v
	cp $(B2_CLUSTER_OUT)/mxu_cluster_b2.spef $(HANDOFF_B2)/mxu_cluster/mxu_cluster.spef
	cp $(B2_CLUSTER_DEF) $(HANDOFF_B2)/mxu_cluster/mxu_cluster.def
	cp $(CLUSTER_HANDOFF_SDC) constraints/mxu_cluster/b0_func.sdc constraints/mxu_cluster/b0_shift.sdc $(HANDOFF_B2)/mxu_cluster/
	cp flow/eco/*.tcl flow/eco/b0.sdc flow/eco/README.rst $(HANDOFF_B2)/eco/
	cp scripts/spare_plan.py scripts/check_floorplan.py scripts/check_targets.py $(B2_TILE_PLAN) $(B2_CLUSTER_PLAN) \
	  $(HANDOFF_B2)/eco/

# Pictures of each level's spare groups over its macros and logic
PYTHON_EXE ?= python3
.PHONY: b2-pictures
b2-pictures: $(B2_CLUSTER_GDS)
	$(PYTHON_EXE) scripts/spare_picture.py --level mxu_tile --def $(B2_TILE_DEF) --png $(B2_BUILD)/mxu_tile_b2_spares.png \
	  --width 1000
	$(PYTHON_EXE) scripts/spare_picture.py --level mxu_cluster --def $(B2_CLUSTER_DEF) --lef $(B2_TILE_LEF) \
	  --png $(B2_BUILD)/mxu_cluster_b2_spares.png --width 1400
