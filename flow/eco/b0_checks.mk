# Own checks of the B0 layouts, reusing the A0 checks with B0's files
# The ECO writes these files, and its own make fragment may name them first.
B0_RESULTS ?= $(CURDIR)/build/b0
B0_CHECKS  ?= $(B0_RESULTS)/checks

B0_TILE_DEF        ?= $(B0_RESULTS)/tile/mxu_tile_b0.def
B0_TILE_SPEF       ?= $(B0_RESULTS)/tile/mxu_tile_b0.spef
B0_TILE_NETLIST    ?= $(B0_RESULTS)/tile/mxu_tile_b0.v
B0_CLUSTER_DEF     ?= $(B0_RESULTS)/cluster/mxu_cluster_b0.def
B0_CLUSTER_SPEF    ?= $(B0_RESULTS)/cluster/mxu_cluster_b0.spef
B0_CLUSTER_NETLIST ?= $(B0_RESULTS)/cluster/mxu_cluster_b0.v
B0_CLUSTER_DB      ?= $(B0_RESULTS)/cluster/mxu_cluster_b0.odb
B0_TILE_VIEWS      ?= $(B0_RESULTS)/tile_views

# The A0 layouts that the ECO started from, and what the ECO check holds frozen beyond the macros
B0_A0_TILE_DEF    ?= $(TILE_RESULTS)/6_final.def
B0_A0_CLUSTER_DEF ?= $(CLUSTER_RESULTS)/6_final.def
B0_ECO_CHECK_FLAGS ?=

# Timing checks read the B0 constraints, constraints/<level>/b0_<mode>.sdc.
B0_TIMING = $(MAKE) --no-print-directory TIMING_MODES="b0_func b0_shift" TIMING_CHECKS_BUILD=$(B0_CHECKS)/timing

B0_NETLIST_SIM = $(MAKE) --no-print-directory NETLIST_SIM_BUILD=$(B0_CHECKS)/scansim

CHECK_B0_ECO := python3 scripts/check_b0_eco.py

.PHONY: tile-b0-eco-check cluster-b0-eco-check tile-b0-targets cluster-b0-targets \
        tile-b0-clock-slew cluster-b0-clock-slew b0-flat-timing cluster-b0-ir \
        tile-b0-scan-flush tile-b0-reset-x cluster-b0-scan-flush cluster-b0-reset-x \
        tile-b0-checks cluster-b0-checks b0-checks-bad-input

# Touched share, macro placement and clock wiring against A0
tile-b0-eco-check:
	$(CHECK_B0_ECO) --a0 $(B0_A0_TILE_DEF) --b0 $(B0_TILE_DEF) $(B0_ECO_CHECK_FLAGS)

cluster-b0-eco-check:
	$(CHECK_B0_ECO) --a0 $(B0_A0_CLUSTER_DEF) --b0 $(B0_CLUSTER_DEF) --lef $(B0_TILE_VIEWS)/mxu_tile.lef $(B0_ECO_CHECK_FLAGS)

# Hold-buffer share, SLVT share, utilization, channels and pins
tile-b0-targets:
	$(CHECK_TARGETS) --level mxu_tile --def $(B0_TILE_DEF)

cluster-b0-targets:
	$(CHECK_TARGETS) --level mxu_cluster --def $(B0_CLUSTER_DEF) --lef $(B0_TILE_VIEWS)/mxu_tile.lef

# Clock-pin slew and flat timing
tile-b0-clock-slew:
	$(B0_TIMING) TILE_FINAL_DEF=$(B0_TILE_DEF) TILE_FINAL_SPEF=$(B0_TILE_SPEF) tile-clock-slew

cluster-b0-clock-slew:
	$(B0_TIMING) CLUSTER_FINAL_DEF=$(B0_CLUSTER_DEF) CLUSTER_FINAL_SPEF=$(B0_CLUSTER_SPEF) \
	  CLUSTER_VIEWS=$(B0_TILE_VIEWS) cluster-clock-slew

b0-flat-timing:
	$(B0_TIMING) FLAT_TOP_NETLIST=$(B0_CLUSTER_NETLIST) FLAT_TOP_SPEF=$(B0_CLUSTER_SPEF) \
	  TILE_FINAL_NETLIST=$(B0_TILE_NETLIST) TILE_FINAL_SPEF=$(B0_TILE_SPEF) flat-timing

# The top's IR drop with spread tile currents, which stands in for sign-off's IR item at the top as
# in A0. It reads the power of both B0 sign-off runs, so it comes after them.
B0_IR_POWER       ?= $(CURDIR)/build/signoff/mxu_cluster_b0/power/instances.tsv
B0_IR_TILE_REPORT ?= $(CURDIR)/build/signoff/mxu_tile_b0/report.json

cluster-b0-ir:
	$(MAKE) --no-print-directory IR_BUILD=$(B0_CHECKS)/ir_top IR_DB=$(B0_CLUSTER_DB) \
	  IR_INSTANCE_POWER=$(B0_IR_POWER) IR_TILE_REPORT=$(B0_IR_TILE_REPORT) cluster-ir

# Scan flush and four-state reset
tile-b0-scan-flush tile-b0-reset-x:
	$(B0_NETLIST_SIM) TILE_FINAL_NETLIST=$(B0_TILE_NETLIST) $(subst -b0,,$@)

cluster-b0-scan-flush cluster-b0-reset-x:
	$(B0_NETLIST_SIM) CLUSTER_FINAL_NETLIST=$(B0_CLUSTER_NETLIST) TILE_FINAL_NETLIST=$(B0_TILE_NETLIST) $(subst -b0,,$@)

# Every check of a level, stopping at the first failure. make signoff runs them one by one instead.
B0_TILE_CHECKS    = tile-b0-eco-check tile-b0-targets tile-b0-clock-slew tile-b0-scan-flush tile-b0-reset-x
B0_CLUSTER_CHECKS = cluster-b0-eco-check cluster-b0-targets cluster-b0-clock-slew b0-flat-timing \
                    cluster-b0-ir cluster-b0-scan-flush cluster-b0-reset-x

tile-b0-checks: $(B0_TILE_CHECKS)
cluster-b0-checks: $(B0_CLUSTER_CHECKS)

# Broken copies of a B0 tile DEF, each of which must fail its own item: every tenth logic cell
# swapped to SLVT (over 10% touched), the first weight bank 0.5 um north, one M2 wire of a leaf clock
# net one track up, and VDD's connection to every cell taken away. B0_BAD_BASE=build/b0dry/tile/mxu_tile_b0.def runs them on the dry run.
B0_BAD_BASE ?= $(B0_TILE_DEF)
B0_BAD      := $(B0_CHECKS)/bad_input

b0_expect_fail = ! $(CHECK_B0_ECO) --a0 $(B0_A0_TILE_DEF) --b0 $(B0_BAD)/$(1).def > $(B0_BAD)/$(1).log && \
  grep "^FAIL $(2):" $(B0_BAD)/$(1).log

b0-checks-bad-input:
	rm -rf $(B0_BAD)
	mkdir -p $(B0_BAD)
	$(CHECK_B0_ECO) --a0 $(B0_A0_TILE_DEF) --b0 $(B0_BAD_BASE) > $(B0_BAD)/base.log || { cat $(B0_BAD)/base.log; exit 1; }

	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_[LR]$$/ && $$2 !~ /^(FILLER|TAP|PHY)/ && ++count % 10 == 0 \
	       { sub(/_[LR]$$/, "_SL", $$3) } { print }' $(B0_BAD_BASE) > $(B0_BAD)/vt_swaps.def
	$(call b0_expect_fail,vt_swaps,touched_share)

	awk '$$3 == "fakeram7_256x32" && !moved++ { $$8 += 500 } { print }' $(B0_BAD_BASE) > $(B0_BAD)/bank_moved.def
	$(call b0_expect_fail,bank_moved,block_placement)

	awk '/^NETS/ { inside = 1 } inside && $$1 == "-" { leaf = ($$2 ~ /^clknet_leaf_/) } \
	     inside && leaf && !shifted && $$1 == "NEW" && $$2 == "M2" && $$3 == "(" && $$9 == "*" \
	       { $$5 += 36; shifted = 1 } { print }' $(B0_BAD_BASE) > $(B0_BAD)/clock_wire.def
	$(call b0_expect_fail,clock_wire,clock_wiring)
	grep "1 of them rewired: clknet_leaf_" $(B0_BAD)/clock_wire.log

	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/s/ ( \* VDD )//' $(B0_BAD_BASE) > $(B0_BAD)/supply_off.def
	$(call b0_expect_fail,supply_off,supply_pins)
	@echo "b0-checks-bad-input: 4 broken copies failed as expected"
