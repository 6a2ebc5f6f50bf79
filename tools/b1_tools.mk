# B1's top, synthesized from the patched sources as the A0 top is, with the B0 tile as the black box
$(B1_NETLIST): tools/cluster_synth.tcl $(B1_STAMP) $(CLUSTER_SDC_FILES) $(ECO_TILE_LIBS) $(ECO_TILE_LEF)
	$(call cluster_synthesis,$(ECO_TILE_VIEWS)/mxu_tile_ss.lib,$(ECO_TILE_LEF),$(B1_CLUSTER_RTL))

# The drain interlock assertion must fail on release 1.0 with drain_done moved to tile 7's second word
INTERLOCK_BAD := $(CURDIR)/build/interlock_bad

.PHONY: interlock-bad-input
interlock-bad-input: $(INTERLOCK_STAMP)
	rm -rf $(INTERLOCK_BAD) && cp -r $(INTERLOCK_SOURCES) $(INTERLOCK_BAD)
	sed -e '/drain_done <= tail_take/s/(tail_word == LAST_WORD)/(tail_word == WORD_BITS'"'"'(1))/' \
	  $(INTERLOCK_SOURCES)/rtl/mxu_drain_arbiter.sv > $(INTERLOCK_BAD)/rtl/mxu_drain_arbiter.sv
	! cmp -s $(INTERLOCK_SOURCES)/rtl/mxu_drain_arbiter.sv $(INTERLOCK_BAD)/rtl/mxu_drain_arbiter.sv
	-cd $(INTERLOCK_BAD) && poppy sim -f tb/mxu_cluster_tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 \
	  --threads 2 --build-threads 2 --stop-after-errors 1 +test=stall +seed=7 +period_ns=1.0 > stall.log 2>&1
	grep -A1 "ProcAssertFail" $(INTERLOCK_BAD)/stall.log | grep -q "next_tile_after_drain"
	! grep -q "^BENCH PASS" $(INTERLOCK_BAD)/stall.log
	@echo "interlock-bad-input: the drain interlock assertion fails on the early drain_done, as it must"
