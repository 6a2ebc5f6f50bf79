# Proofs of mutants that no legal input at the ports can show
# These run outside CI. A proof passes only when the solver reports PASS, so a failure, a time-out
# or an error fails the target.
FORMAL_BUILD   := $(CURDIR)/build/formal
FORMAL_MUTANTS := $(FORMAL_BUILD)/mutants

.PHONY: formal-mutants formal-mutants-bad-input

# run_proof: sby file and task
define run_proof
	rm -rf $(FORMAL_BUILD)/$(basename $(1))_$(2)
	cd formal && sby -f -d $(FORMAL_BUILD)/$(basename $(1))_$(2) $(1) $(2) > $(FORMAL_BUILD)/$(basename $(1))_$(2).log 2>&1
	test -e $(FORMAL_BUILD)/$(basename $(1))_$(2)/PASS
	@echo "PROVED $(basename $(1)) $(2)"
endef

# run_bad_proof: sby file and task, which must end in a counterexample
define run_bad_proof
	rm -rf $(FORMAL_BUILD)/$(basename $(1))_$(2)
	cd formal && ! sby -f -d $(FORMAL_BUILD)/$(basename $(1))_$(2) $(1) $(2) > $(FORMAL_BUILD)/$(basename $(1))_$(2).log 2>&1
	test -e $(FORMAL_BUILD)/$(basename $(1))_$(2)/FAIL
	@echo "FAILED AS EXPECTED $(basename $(1)) $(2)"
endef

# Mutated tile control, one substitution each on a renamed copy. The recipe stops if the
# substitution no longer matches the frozen RTL, because the proof would then compare two
# equal copies and pass.
TILE_CONTROL_MUTANTS = $(addprefix $(FORMAL_MUTANTS)/,line_first_stage3.sv line_first_stage7.sv \
                         line_first_inverted.sv valid_reset.sv)

define tile_control_mutant
	mkdir -p $(FORMAL_MUTANTS)
	sed -e 's/^module mxu_tile_control$$/module mxu_tile_control_mutant/' -e $(1) rtl/mxu_tile_control.sv > $@
	test "$$(diff rtl/mxu_tile_control.sv $@ | grep -c '^>')" = 2
endef

$(FORMAL_MUTANTS)/line_first_stage%.sv: rtl/mxu_tile_control.sv
	$(call tile_control_mutant,"s/^        line_first\[i\] <= 1'b0;$$/        if (i != $*) line_first[i] <= 1'b0;/")

$(FORMAL_MUTANTS)/line_first_inverted.sv: rtl/mxu_tile_control.sv
	$(call tile_control_mutant,'s/^      line_first\[1\] <= first_q;$$/      line_first[1] <= !first_q;/')

$(FORMAL_MUTANTS)/valid_reset.sv: rtl/mxu_tile_control.sv
	$(call tile_control_mutant,"s/^      valid_q <= 1'b0;$$/      valid_q <= sp_valid;/")

# Requantizer stage 2 waiting for stage 3 even when empty (cluster mutant 90)
$(FORMAL_MUTANTS)/requantizer_stage2.sv: rtl/mxu_requantizer.sv
	mkdir -p $(FORMAL_MUTANTS)
	sed -e 's/^module mxu_requantizer$$/module mxu_requantizer_mutant/' \
	    -e "s/^    assign stage_ready\[i\] = !stage_valid\[i\] || stage_ready\[i+1\];$$/    assign stage_ready[i] = (i == 2 ? 1'b0 : !stage_valid[i]) || stage_ready[i+1];/" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

formal-mutants: $(TILE_CONTROL_MUTANTS) $(FORMAL_MUTANTS)/requantizer_stage2.sv
	mkdir -p $(FORMAL_BUILD)
	$(call run_proof,apb_wait_count.sby,mutant)
	$(call run_proof,tile_control_line_first.sby,stage3)
	$(call run_proof,tile_control_line_first.sby,stage7)
	$(call run_proof,tile_control_valid_reset.sby,mutant)
	$(call run_proof,requantizer_stage2.sby,mutant)
	$(call run_proof,drain_beat.sby,rule)
	$(call run_proof,drain_stop.sby,rule)

formal-mutants-bad-input: $(TILE_CONTROL_MUTANTS) $(FORMAL_MUTANTS)/requantizer_stage2.sv
	mkdir -p $(FORMAL_BUILD)
	$(call run_bad_proof,apb_wait_count.sby,bad_input)
	$(call run_bad_proof,tile_control_line_first.sby,bad_input)
	$(call run_bad_proof,tile_control_valid_reset.sby,bad_input)
	$(call run_bad_proof,tile_control_valid_reset.sby,bad_under_rule)
	$(call run_bad_proof,requantizer_stage2.sby,bad_input)
	$(call run_bad_proof,drain_beat.sby,bad_input)
	$(call run_bad_proof,drain_stop.sby,bad_input)
