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

# Cut cases of B1's testbench (eco/b1/tb_cut.patch): they pass on the B1 copy and fail on release 1.0,
# where a cut of four beats or more leaves the router's landed-word count part-way
CUT_RELEASE := $(CURDIR)/build/cut_release

# cut_bench_run: source copy, plusargs and log; passes only on a last line of BENCH PASS
define cut_bench_run
	cd $(1) && poppy sim -f tb/mxu_cluster_tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 --threads 2 \
	  --build-threads 2 --stop-after-errors 1 \
	  $(2) +period_ns=1.0 > $(3) 2>&1; \
	  test "$$(grep -v '^- ' $(3) | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(3)
endef

.PHONY: b1-cut-bench cut-bad-input

b1-cut-bench: $(B1_STAMP)
	$(call cut_bench_run,$(B1_SOURCES),+test=packet +seed=12,$(B1_BUILD)/cut_packet.log)
	@echo "b1-cut-bench: the packet run with every cut case passes on the B1 copy"

cut-bad-input:
	rm -rf $(CUT_RELEASE)
	mkdir -p $(CUT_RELEASE)
	cp -r rtl tb macros $(CUT_RELEASE)/
	cd $(CUT_RELEASE) && patch -p1 -F0 < $(CURDIR)/eco/b1/tb_cut.patch
	$(call cut_bench_run,$(CUT_RELEASE),+test=cut +seed=14 +cut=2,$(CUT_RELEASE)/cut2.log)
	! { $(call cut_bench_run,$(CUT_RELEASE),+test=cut +seed=14 +cut=30,$(CUT_RELEASE)/cut30.log); }
	grep -q "BENCH FAIL \[.*\] layer 3 tile 0" $(CUT_RELEASE)/cut30.log
	! { $(call cut_bench_run,$(CUT_RELEASE),+test=cut_series +seed=20,$(CUT_RELEASE)/series.log); }
	grep -q "a_sets_bound" $(CUT_RELEASE)/series.log
	! { $(call cut_bench_run,$(CUT_RELEASE),+test=cut +seed=14 +cut=30 +streamed=2,$(CUT_RELEASE)/streamed30.log); }
	grep -q "BENCH FAIL \[.*\] layer 3 tile 0" $(CUT_RELEASE)/streamed30.log
	$(call cut_bench_run,$(CUT_RELEASE),+test=cut +seed=14 +cut=3 +late=1,$(CUT_RELEASE)/late3.log)
	! { $(call cut_bench_run,$(CUT_RELEASE),+test=cut +seed=14 +cut=30 +late=1,$(CUT_RELEASE)/late30.log); }
	grep -q "BENCH FAIL \[.*\] layer 3 tile 0" $(CUT_RELEASE)/late30.log
	@echo "cut-bad-input: release 1.0 passes a cut of 2 beats and a late extra set cut after 3, and fails a cut of 30,"\
	  "a late extra set cut after 30, a two-tile streamed cut of 30 and a series of 24 short cuts, as it must"

# The packet run's dictionary cut and late extra set pass on release 1.0, so each must fail on a router
# copy broken for it: a header that leaves the dictionary group where the cut left it, and a WGT_LENGTH
# that misses a packet still open at the fence. Layer 23 follows the dictionary cut, and layer 19 is the
# late extra set's own.
DICT_CUT_BAD := $(CURDIR)/build/dict_cut_bad
LATE_CUT_BAD := $(CURDIR)/build/late_cut_bad

# router_bad_input: folder, sed script for the router, and the first failure that the packet run must give
define router_bad_input
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb macros $(1)/
	sed -e $(2) rtl/mxu_weight_router.sv > $(1)/rtl/mxu_weight_router.sv
	! cmp -s rtl/mxu_weight_router.sv $(1)/rtl/mxu_weight_router.sv
	! { $(call cut_bench_run,$(1),+test=packet +seed=12,$(1)/packet.log); }
	grep -m1 "BENCH FAIL" $(1)/packet.log | grep -q $(3)
endef

.PHONY: dict-cut-bad-input late-cut-bad-input

dict-cut-bad-input:
	$(call router_bad_input,$(DICT_CUT_BAD),"/^            group       <= '0;/d","layer 23 tile 0 position 0 beat 0")
	@echo "dict-cut-bad-input: the packet run fails after the dictionary cut on a router that keeps the group, as it must"

late-cut-bad-input:
	$(call router_bad_input,$(LATE_CUT_BAD),'s/fence_open & stream_busy;/fence_open \& (head_valid | words_out);/',"after layer 19: WGT_FORMAT 1 and WGT_LENGTH 0")
	@echo "late-cut-bad-input: the packet run fails at the late extra set on a router that misses the open packet, as it must"

# The header cut, the dropped extra set, the two-tile streamed cut and the streamed layer after a cut
# dictionary pass on release 1.0, so each runs alone, through the patched bench's +test=cut, on a copy
# broken for it: a header whose wgt_tlast leaves the parser in the dictionary part, a router that writes
# a set begun after the fence, a sequencer that starts every output tile of a streamed layer at slot 0,
# and a header that leaves the dictionary group where the cut left it. Layer 2 is the cut layer and
# layer 3 the following one.
HEADER_CUT_BAD   := $(CURDIR)/build/header_cut_bad
DROPPED_CUT_BAD  := $(CURDIR)/build/dropped_cut_bad
STREAMED_CUT_BAD := $(CURDIR)/build/streamed_cut_bad
DICT_STREAM_BAD  := $(CURDIR)/build/dict_stream_bad

# cut_case_bad_input: folder, RTL file, sed script, plusargs of the case, and the first failure it must give
define cut_case_bad_input
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb macros $(1)/
	cd $(1) && patch -p1 -F0 -s < $(CURDIR)/eco/b1/tb_cut.patch
	sed -e $(3) rtl/$(2) > $(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(1)/rtl/$(2)
	! { $(call cut_bench_run,$(1),+test=cut +seed=14 $(4),$(1)/cut.log); }
	grep -m1 "BENCH FAIL" $(1)/cut.log | grep -q $(5)
endef

.PHONY: header-cut-bad-input dropped-cut-bad-input streamed-cut-bad-input dict-stream-bad-input

header-cut-bad-input:
	$(call cut_case_bad_input,$(HEADER_CUT_BAD),mxu_weight_router.sv,'s/^        if (head_last) begin/        if (head_last \&\& phase != HEADER) begin/',+header=1,"layer 3 tile 0")
	@echo "header-cut-bad-input: the header cut fails on a router that goes on into the dictionary part, as it must"

dropped-cut-bad-input:
	$(call cut_case_bad_input,$(DROPPED_CUT_BAD),mxu_weight_router.sv,'s/^  assign drop_beat   = .*/  assign drop_beat   = 1'"'"'b0;/',+dropped=1 +cut=30,"layer 3 tile 0")
	@echo "dropped-cut-bad-input: the dropped extra set fails on a router that writes it, as it must"

streamed-cut-bad-input:
	$(call cut_case_bad_input,$(STREAMED_CUT_BAD),mxu_sequencer.sv,'s/(!streamed \&\& set_last) ? /set_last ? /',+cut=2 +streamed=2,"layer 2 tile 1")
	@echo "streamed-cut-bad-input: the two-tile streamed cut fails on a sequencer that restarts each output tile at slot 0, as it must"

dict-stream-bad-input:
	$(call cut_case_bad_input,$(DICT_STREAM_BAD),mxu_weight_router.sv,"/^            group       <= '0;/d",+dictionary=1 +cut=70 +following=1,"layer 3 tile 0")
	@echo "dict-stream-bad-input: the streamed layer after a cut dictionary fails on a router that keeps the group, as it must"

