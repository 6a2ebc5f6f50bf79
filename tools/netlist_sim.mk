# Scan flush and four-state reset check of the final netlists in Poppy, for the project Makefile
NETLIST_SIM_BUILD     ?= $(CURDIR)/build/scansim
NETLIST_SIM_THREADS   ?= 2
NETLIST_SIM_SEED      ?= 1
TILE_FINAL_NETLIST    ?= $(TILE_RESULTS)/6_final.v
CLUSTER_FINAL_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v

NETLIST_SIM = SEED=$(NETLIST_SIM_SEED) THREADS=$(NETLIST_SIM_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
              tools/netlist_sim.sh

.PHONY: tile-scan-flush tile-reset-x cluster-scan-flush cluster-reset-x netlist-sim-bad-input

tile-scan-flush:
	$(NETLIST_SIM) flush tile $(NETLIST_SIM_BUILD)/tile_flush $(TILE_FINAL_NETLIST)

tile-reset-x:
	$(NETLIST_SIM) reset tile $(NETLIST_SIM_BUILD)/tile_reset $(TILE_FINAL_NETLIST)

# The cluster's netlist holds the tiles as black boxes, so the tile's netlist goes in beside it.
cluster-scan-flush:
	$(NETLIST_SIM) flush cluster $(NETLIST_SIM_BUILD)/cluster_flush $(CLUSTER_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

cluster-reset-x:
	$(NETLIST_SIM) reset cluster $(NETLIST_SIM_BUILD)/cluster_reset $(CLUSTER_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

# Broken copies of the tile's netlist, each of which must fail with its own message: an open SI pin
# (the trace fails), a flop whose scan enable is tied low (the flush fails) and a drain valid flop
# whose reset is cut (the reset check fails).
NETLIST_SIM_BAD = $(NETLIST_SIM_BUILD)/bad_input
BREAK_NETLIST = python3 tb/netlist/break_netlist.py $(TILE_FINAL_NETLIST)

netlist-sim-bad-input:
	rm -rf $(NETLIST_SIM_BAD)
	mkdir -p $(NETLIST_SIM_BAD)
	$(BREAK_NETLIST) $(NETLIST_SIM_BAD)/open_si.v --open-si 2:300
	! $(NETLIST_SIM) flush tile $(NETLIST_SIM_BAD)/open_si $(NETLIST_SIM_BAD)/open_si.v > $(NETLIST_SIM_BAD)/open_si.log 2>&1
	grep "SCAN TRACE FAIL chain 2: mxu_tile/scan_in\[2\]: broken after 300 stages" $(NETLIST_SIM_BAD)/open_si.log
	$(BREAK_NETLIST) $(NETLIST_SIM_BAD)/scan_enable.v --tie-se 2:300
	! $(NETLIST_SIM) flush tile $(NETLIST_SIM_BAD)/scan_enable $(NETLIST_SIM_BAD)/scan_enable.v \
	  > $(NETLIST_SIM_BAD)/scan_enable.log 2>&1
	grep "SCAN TRACE PASS" $(NETLIST_SIM_BAD)/scan_enable.log
	grep "FLUSH FAIL mxu_tile: 1 of 8 chains" $(NETLIST_SIM_BAD)/scan_enable.log
	grep -m1 "FLUSH FAIL chain 2: scan_out\[2\]" $(NETLIST_SIM_BAD)/scan_enable.log
	$(BREAK_NETLIST) $(NETLIST_SIM_BAD)/cut_reset.v --cut-reset dr_valid
	! $(NETLIST_SIM) reset tile $(NETLIST_SIM_BAD)/cut_reset $(NETLIST_SIM_BAD)/cut_reset.v > $(NETLIST_SIM_BAD)/cut_reset.log 2>&1
	grep "RESET FAIL dr_valid is x" $(NETLIST_SIM_BAD)/cut_reset.log
	grep "RESET FAIL mxu_tile: 1 of 10 control outputs" $(NETLIST_SIM_BAD)/cut_reset.log
	@echo "netlist-sim-bad-input: 3 broken netlists, each failed as expected"
