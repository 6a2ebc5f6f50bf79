# Layout targets of each level's final DEF that sign-off does not measure
TARGETS_BUILD       ?= $(CURDIR)/build/targets
TARGETS_TILE_DEF    ?= $(TILE_RESULTS)/6_final.def
TARGETS_CLUSTER_DEF ?= $(CLUSTER_RESULTS)/6_final.def
TARGETS_TILE_LEF    ?= $(CLUSTER_TILE_LEF)
CHECK_TARGETS       := python3 scripts/check_targets.py

.PHONY: tile-targets cluster-targets targets-bad-input cluster-targets-bad-input

tile-targets:
	$(CHECK_TARGETS) --level mxu_tile --def $(TARGETS_TILE_DEF)

cluster-targets:
	$(CHECK_TARGETS) --level mxu_cluster --def $(TARGETS_CLUSTER_DEF) --lef $(TARGETS_TILE_LEF)

# Broken copies
# Each copy must make the check exit non-zero with the named item's FAIL line.
# Arguments: copy, level, item, further options
targets_expect_fail = ! $(CHECK_TARGETS) --level $(2) --def $(TARGETS_BUILD)/$(1).def $(4) > $(TARGETS_BUILD)/$(1).log && \
  grep "^FAIL $(3):" $(TARGETS_BUILD)/$(1).log

# The tile copies work on the placed DEF too, so this can run without a routed tile:
#   make targets-bad-input TARGETS_TILE_DEF=build/tile/ci/orfs/results/asap7/mxu_tile/base/3_place.def
targets-bad-input:
	mkdir -p $(TARGETS_BUILD)

# Every cell in SLVT
	sed -E 's/(_ASAP7_75t)_[LR] /\1_SL /' $(TARGETS_TILE_DEF) > $(TARGETS_BUILD)/bad_slvt.def
	$(call targets_expect_fail,bad_slvt,mxu_tile,slvt_share)

# Every buffer and inverter named as a hold buffer
	awk '$$1 == "-" && $$3 ~ /^(BUF|INV)x/ { $$2 = "hold" (900000 + NR) } { print }' \
	  $(TARGETS_TILE_DEF) > $(TARGETS_BUILD)/bad_hold.def
	$(call targets_expect_fail,bad_hold,mxu_tile,hold_buffer_area)

# The first weight bank 3 um east, into the channel east of it
	awk '$$3 == "fakeram7_256x32" && !moved++ { $$7 += 3000 } { print }' \
	  $(TARGETS_TILE_DEF) > $(TARGETS_BUILD)/bad_channel.def
	$(call targets_expect_fail,bad_channel,mxu_tile,macro_channels)

# Weight banks without a LEF view
	sed 's/ fakeram7_256x32 / fakeram7_256x32_nolef /' $(TARGETS_TILE_DEF) > $(TARGETS_BUILD)/bad_lef.def
	$(call targets_expect_fail,bad_lef,mxu_tile,utilization)
	@echo "targets-bad-input: 4 broken copies failed as expected"

# Tile 1 is moved 6 um east, which widens the 8 um channel west of it to 14 um.
cluster-targets-bad-input:
	mkdir -p $(TARGETS_BUILD)
	awk '$$2 == "g_tile\\[1\\].u_tile" { $$7 += 6000 } { print }' \
	  $(TARGETS_CLUSTER_DEF) > $(TARGETS_BUILD)/bad_tile_channel.def
	$(call targets_expect_fail,bad_tile_channel,mxu_cluster,tile_channels,--lef $(TARGETS_TILE_LEF))
	@echo "cluster-targets-bad-input: the broken copy failed as expected"
