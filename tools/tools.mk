# Synthesis and layout tools, for the project Makefile
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

# Synthesis: the netlist and its reports land in $(TILE_BUILD)/synth
$(TILE_NETLIST): tools/synth.tcl $(TILE_RTL) $(TILE_SDC)
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(GATESYN) tools/synth.tcl $(dir $@) $(TILE_SDC) $(TILE_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(dir $@)synth.log || true

# Layout: the ORFS flow runs on the router's own executable
LAYOUT_FLOW  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR)
LAYOUT_SHELL = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# The cluster testbench in the four-state simulator
.PHONY: bench-simulator
bench-simulator:
	tools/bench_simulator.sh

# The packet run must fail on a sequencer that frees a resident layer's slots after their first read
PACKET_BAD := build/packet_bad

.PHONY: packet-bad-input
packet-bad-input:
	mkdir -p $(PACKET_BAD)
	sed -e 's/landed_read & streamed}/landed_read}/' rtl/mxu_sequencer.sv > $(PACKET_BAD)/mxu_sequencer.sv
	! cmp -s rtl/mxu_sequencer.sv $(PACKET_BAD)/mxu_sequencer.sv
	sed -e 's|^rtl/mxu_sequencer.sv|$(PACKET_BAD)/mxu_sequencer.sv|' rtl/mxu_cluster.f > $(PACKET_BAD)/cluster.f
	sed -e 's|-f rtl/mxu_cluster.f|-f $(PACKET_BAD)/cluster.f|' tb/mxu_cluster_tb.f > $(PACKET_BAD)/tb.f
	-poppy sim -f $(PACKET_BAD)/tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 +test=packet +seed=12 \
	  +period_ns=1.0 > $(PACKET_BAD)/packet.log 2>&1
	grep -q "BENCH FAIL" $(PACKET_BAD)/packet.log
	! grep -q "^BENCH PASS" $(PACKET_BAD)/packet.log
	@echo "packet-bad-input: the packet run fails on the broken sequencer, as it must"

# Cut cases of B1's testbench (eco/b1/tb_cut.patch): they pass on the B1 copy and fail on release 1.0,
# where a cut of four beats or more leaves the router's landed-word count part-way
B1_SOURCE   := $(CURDIR)/build/b1src
CUT_RELEASE := $(CURDIR)/build/cut_release

# cut_bench_run: source copy, plusargs and log; passes only on a last line of BENCH PASS
define cut_bench_run
	cd $(1) && poppy sim -f tb/mxu_cluster_tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 --threads 4 \
	  $(2) +period_ns=1.0 > $(3) 2>&1; \
	  test "$$(grep -v '^- ' $(3) | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(3)
endef

.PHONY: b1-source b1-cut-bench cut-bad-input

b1-source:
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)
	cp -r rtl tb macros $(B1_SOURCE)/
	cd $(B1_SOURCE) && patch -p1 -F0 < $(CURDIR)/eco/b1/rtl.patch && patch -p1 -F0 < $(CURDIR)/eco/b1/tb_cut.patch

b1-cut-bench: b1-source
	$(call cut_bench_run,$(B1_SOURCE),+test=packet +seed=12,$(B1_SOURCE)/packet.log)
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
	@echo "cut-bad-input: release 1.0 passes a cut of 2 beats, and fails one of 30 and a series of 24 short cuts, as it must"
