# B1's top synthesized onto the spare kinds (flow/eco/b2.mk), with the B0 tile as the black box
# gatesyn maps no register onto the spare flop, a scan flop whose next state is a choice of D and SI
# (MAP-004), and the reset synchronizers need a flop with a clear (MAP-004) and a constant 1 at their
# set pins and first stage (OUT-002). The registers therefore take the plain LVT flop of the spare
# flop's size, and the synchronizers their own flop and the tie-high cell. None of these lies in a
# changed register's cone. b2-spare-synth-refusals shows each refusal in turn.
SPARE_SYNTH_REGISTER_CELLS = DFFHQNx2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
SPARE_SYNTH_TIE_CELLS      = TIEHIx1_ASAP7_75t_L

$(SPARE_SYNTH_NETLIST): tools/cluster_synth.tcl $(B1_STAMP) $(CLUSTER_SDC_FILES) $(SPARE_SYNTH_TILE_LIB) \
                        $(SPARE_SYNTH_TILE_LEF)
	$(call cluster_synthesis,$(SPARE_SYNTH_TILE_LIB),$(SPARE_SYNTH_TILE_LEF),$(B1_CLUSTER_RTL), \
	  SYNTH_CELLS="$(SPARE_SYNTH_CELLS) $(SPARE_SYNTH_REGISTER_CELLS) $(SPARE_SYNTH_TIE_CELLS)")

# spare_synth_refusal: folder, cells, and the error that the synthesis must stop with
SPARE_SYNTH_REFUSED = $(SPARE_SYNTH)/refused

define spare_synth_refusal
mkdir -p $(SPARE_SYNTH_REFUSED)/$(1)
! SYNTH_CELLS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CLUSTER_CORES) \
  $(GATESYN) tools/cluster_synth.tcl $(SPARE_SYNTH_REFUSED)/$(1)/ $(CLUSTER_SDC) $(SPARE_SYNTH_TILE_LIB) \
  $(SPARE_SYNTH_TILE_LEF) $(B1_CLUSTER_RTL) > $(SPARE_SYNTH_REFUSED)/$(1)/synth.log 2>&1
grep "^ERROR: \[" $(SPARE_SYNTH_REFUSED)/$(1)/synth.log | grep -v FLOW-001 | tee $(SPARE_SYNTH_REFUSED)/$(1)/errors.txt
test "$$(wc -l < $(SPARE_SYNTH_REFUSED)/$(1)/errors.txt)" -eq 1
grep -q $(3) $(SPARE_SYNTH_REFUSED)/$(1)/errors.txt
endef

.PHONY: b2-spare-synth-refusals
b2-spare-synth-refusals: $(B1_STAMP) $(SPARE_SYNTH_TILE_LIB) $(SPARE_SYNTH_TILE_LEF)
	$(call spare_synth_refusal,kinds,$(SPARE_SYNTH_CELLS),'MAP-004.*no flip-flop that may be used')
	$(call spare_synth_refusal,flop,$(SPARE_SYNTH_CELLS) DFFHQNx2_ASAP7_75t_L,'MAP-004.*no flip-flop with clear')
	$(call spare_synth_refusal,clear,$(SPARE_SYNTH_CELLS) $(SPARE_SYNTH_REGISTER_CELLS),'OUT-002.*constant 1')
	@echo "b2-spare-synth-refusals: the spare kinds alone stop at the first register, and at the first reset" \
	  "synchronizer with the plain flop added, and at a constant 1 with the clear flop added too"
