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

# The collision sweeps must fail on four broken register files
.PHONY: collide-bad-input
collide-bad-input:
	tools/collide_bad_input.sh

# LAYERS_DONE's wrap takes 65,537 layers, too long for a sign-off run, so it runs here alone
WRAP_OUT := build/wrap

.PHONY: bench-wrap bench-wrap-bad-input
bench-wrap:
	mkdir -p $(WRAP_OUT)
	-poppy sim --threads 4 -f tb/mxu_cluster_tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 +test=wrap +seed=14 \
	  +period_ns=1.0 > $(WRAP_OUT)/wrap.log 2>&1
	test "$$(tail -1 $(WRAP_OUT)/wrap.log)" = "BENCH PASS"
	! grep -q "BENCH FAIL" $(WRAP_OUT)/wrap.log

# The wrap run must fail on a LAYERS_DONE that stops at 65,535
bench-wrap-bad-input:
	mkdir -p $(WRAP_OUT)
	sed -e 's/if (layer_done) begin/if (layer_done \&\& layers_done != 16'"'"'hFFFF) begin/' rtl/mxu_registers.sv \
	  > $(WRAP_OUT)/mxu_registers.sv
	! cmp -s rtl/mxu_registers.sv $(WRAP_OUT)/mxu_registers.sv
	sed -e 's|^rtl/mxu_registers.sv|$(WRAP_OUT)/mxu_registers.sv|' rtl/mxu_cluster.f > $(WRAP_OUT)/cluster.f
	sed -e 's|-f rtl/mxu_cluster.f|-f $(WRAP_OUT)/cluster.f|' tb/mxu_cluster_tb.f > $(WRAP_OUT)/tb.f
	-poppy sim --threads 4 -f $(WRAP_OUT)/tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 +test=wrap +seed=14 \
	  +period_ns=1.0 > $(WRAP_OUT)/wrap_bad.log 2>&1
	grep -q "BENCH FAIL" $(WRAP_OUT)/wrap_bad.log
	! grep -q "^BENCH PASS" $(WRAP_OUT)/wrap_bad.log
	@echo "bench-wrap-bad-input: the wrap run fails on a saturating LAYERS_DONE, as it must"
