# Own IR-drop check of the top, with each tile's current spread over the top's vias onto its pins
IR_BUILD       ?= $(CURDIR)/build/ir_top
IR_LIMIT_PCT    = 1.6
IR_VOLTS        = 0.7
IR_BUMP_PITCH   = 50
IR_BUMP_PAD     = 16
IR_DB          ?= $(CLUSTER_RESULTS)/6_final.odb

# The workload's power of every cell comes from the top's sign-off run, and each tile's from its own.
IR_INSTANCE_POWER ?= $(CURDIR)/build/signoff/mxu_cluster/power/instances.tsv
IR_TILE_REPORT    ?= $(CURDIR)/build/signoff/mxu_tile/report.json
ir_tile_mw = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_TILE_REPORT))

# $(1) net, $(2) folder, $(3) bump pitch
ir_run = IR_DB=$(IR_DB) PLATFORM_DIR=$(PLATFORM_DIR) IR_NET=$(1) IR_VOLTS=$(IR_VOLTS) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
         IR_INSTANCE_POWER=$(IR_INSTANCE_POWER) IR_TILE_MW=$(ir_tile_mw) IR_BUMP_PITCH=$(3) IR_BUMP_PAD=$(IR_BUMP_PAD) \
         IR_OUT=$(2)/$(1) $(LAYOUT_SHELL) $(CURDIR)/flow/common/ir_top.tcl > $(2)/$(1).log 2>&1

.PHONY: cluster-ir cluster-ir-bad-input

cluster-ir:
	mkdir -p $(IR_BUILD)
	status=0; for net in VDD VSS; do \
	  $(call ir_run,$$net,$(IR_BUILD),$(IR_BUMP_PITCH)) || status=1; \
	  grep -E '^IR (PASS|FAIL)|^Error' $(IR_BUILD)/$$net.log || { echo "no verdict for $$net"; status=1; }; \
	done; exit $$status

# Bumps at three times the pitch must fail the limit.
cluster-ir-bad-input:
	mkdir -p $(IR_BUILD)/bad
	! $(call ir_run,VSS,$(IR_BUILD)/bad,150)
	grep '^IR FAIL VSS' $(IR_BUILD)/bad/VSS.log
