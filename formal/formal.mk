# Proofs outside CI: the mutants that no legal input at the ports can show, the start rule and
# the error flags. A proof passes only when the solver reports PASS, so a failure, a time-out or
# an error fails the target.
FORMAL_BUILD   := $(CURDIR)/build/formal
FORMAL_MUTANTS := $(FORMAL_BUILD)/mutants

.PHONY: formal-mutants formal-mutants-bad-input formal-start-rule formal-start-rule-bad-input \
        formal-error-flags formal-error-flags-bad-input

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

formal-mutants: formal-start-rule $(TILE_CONTROL_MUTANTS) $(FORMAL_MUTANTS)/requantizer_stage2.sv
	mkdir -p $(FORMAL_BUILD)
	$(call run_proof,apb_wait_count.sby,mutant)
	$(call run_proof,tile_control_line_first.sby,stage3)
	$(call run_proof,tile_control_line_first.sby,stage7)
	$(call run_proof,tile_control_valid_reset.sby,mutant)
	$(call run_proof,requantizer_stage2.sby,mutant)
	$(call run_proof,drain_beat.sby,rule)
	$(call run_proof,drain_stop.sby,rule)

formal-mutants-bad-input: formal-start-rule-bad-input $(TILE_CONTROL_MUTANTS) $(FORMAL_MUTANTS)/requantizer_stage2.sv
	mkdir -p $(FORMAL_BUILD)
	$(call run_bad_proof,apb_wait_count.sby,bad_input)
	$(call run_bad_proof,tile_control_line_first.sby,bad_input)
	$(call run_bad_proof,tile_control_valid_reset.sby,bad_input)
	$(call run_bad_proof,tile_control_valid_reset.sby,bad_under_rule)
	$(call run_bad_proof,requantizer_stage2.sby,bad_input)
	$(call run_bad_proof,drain_beat.sby,bad_input)
	$(call run_bad_proof,drain_stop.sby,bad_input)

# Start rule: a tile's drain starts only while idle. Five parts, each proved on the release-1.0
# RTL and on the B1 copy, and each seen to fail on a mutated copy.
FORMAL_B1_SOURCE := $(FORMAL_BUILD)/b1src

$(FORMAL_B1_SOURCE)/patched: $(wildcard rtl/*.sv) eco/b1/rtl.patch
	rm -rf $(FORMAL_B1_SOURCE)
	mkdir -p $(FORMAL_B1_SOURCE)
	cp -r rtl tb macros $(FORMAL_B1_SOURCE)/
	cd $(FORMAL_B1_SOURCE) && patch -p1 < $(CURDIR)/eco/b1/rtl.patch
	touch $@

# Start-rule mutants, each a substitution on one file that must change exactly one line. The B1
# copies take the same substitution unless one of their own is given.
START_RULE_MUTANTS := sequencer_no_wait drain_tap_early done_at_tile6 tile_reset_no_test \
                      launch_while_busy last_every_tile

sequencer_no_wait_source  := mxu_sequencer.sv
sequencer_no_wait_edit    := "s/^      drain_wait <= 1'b1;$$/      drain_wait <= 1'b0;/"
drain_tap_early_source    := mxu_tile_control.sv
drain_tap_early_edit      := 's/^  assign drain_start = line_drain\[LAST_READ_STAGE\];$$/  assign drain_start = line_drain[LAST_READ_STAGE - 1];/'
done_at_tile6_source      := mxu_drain_arbiter.sv
done_at_tile6_edit        := 's/^  assign tail_take = dr_valid\[TILES-1\] && dr_ready\[TILES-1\];$$/  assign tail_take = dr_valid[TILES-2] \&\& dr_ready[TILES-2];/'
tile_reset_no_test_source := mxu_reset_control.sv
tile_reset_no_test_edit   := "/g_tile_reset/,/^  end/ s/^      \.test_mode(test_mode),$$/      .test_mode(1'b0),/"
launch_while_busy_source  := mxu_sequencer.sv
launch_while_busy_edit    := 's/^  assign launch_go = (state == IDLE) \& start_pending \& !busy;$$/  assign launch_go = (state == IDLE) \& start_pending;/'
last_every_tile_source    := mxu_drain_arbiter.sv
last_every_tile_edit      := 's/^  assign drain_last    = (position == cfg_positions_m1) \&\& (tile == LAST_TILE) \&\& (word == LAST_WORD);$$/  assign drain_last    = (position == cfg_positions_m1) \&\& (word == LAST_WORD);/'

# start_rule_mutant: source folder and substitution
define start_rule_mutant
	mkdir -p $(dir $@)
	sed -e $(2) $(1)/$($*_source) > $@
	test "$$(diff $(1)/$($*_source) $@ | grep -c '^>')" = 1
endef

$(START_RULE_MUTANTS:%=$(FORMAL_MUTANTS)/%.sv): $(FORMAL_MUTANTS)/%.sv: $(wildcard rtl/*.sv)
	$(call start_rule_mutant,rtl,$($*_edit))

$(START_RULE_MUTANTS:%=$(FORMAL_MUTANTS)/b1/%.sv): $(FORMAL_MUTANTS)/b1/%.sv: $(FORMAL_B1_SOURCE)/patched
	$(call start_rule_mutant,$(FORMAL_B1_SOURCE)/rtl,$(or $($*_b1_edit),$($*_edit)))

formal-start-rule: $(FORMAL_B1_SOURCE)/patched
	mkdir -p $(FORMAL_BUILD)
	$(call run_proof,start_rule_sequencer.sby,release)
	$(call run_proof,start_rule_sequencer.sby,b1)
	$(call run_proof,start_rule_delay.sby,release)
	$(call run_proof,start_rule_delay.sby,b1)
	$(call run_proof,start_rule_drains.sby,release)
	$(call run_proof,start_rule_drains.sby,b1)
	$(call run_proof,start_rule_drains.sby,output)
	$(call run_proof,start_rule_drains.sby,b1_output)
	$(call run_proof,start_rule_launch.sby,release)
	$(call run_proof,start_rule_launch.sby,b1)
	$(call run_proof,start_rule_reset.sby,release)
	$(call run_proof,start_rule_reset.sby,b1)

formal-start-rule-bad-input: $(START_RULE_MUTANTS:%=$(FORMAL_MUTANTS)/%.sv) \
                             $(START_RULE_MUTANTS:%=$(FORMAL_MUTANTS)/b1/%.sv)
	mkdir -p $(FORMAL_BUILD)
	$(call run_bad_proof,start_rule_sequencer.sby,bad_input)
	$(call run_bad_proof,start_rule_sequencer.sby,b1_bad_input)
	$(call run_bad_proof,start_rule_delay.sby,bad_input)
	$(call run_bad_proof,start_rule_delay.sby,b1_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,bad_input)
	$(call run_bad_proof,start_rule_drains.sby,b1_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,rule_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,b1_rule_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,output_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,b1_output_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,output_rule_bad_input)
	$(call run_bad_proof,start_rule_drains.sby,b1_output_rule_bad_input)
	$(call run_bad_proof,start_rule_launch.sby,bad_input)
	$(call run_bad_proof,start_rule_launch.sby,b1_bad_input)
	$(call run_bad_proof,start_rule_launch.sby,rule_bad_input)
	$(call run_bad_proof,start_rule_launch.sby,b1_rule_bad_input)
	$(call run_bad_proof,start_rule_reset.sby,bad_input)
	$(call run_bad_proof,start_rule_reset.sby,b1_bad_input)

# Error flags against CLEAR, on the release-1.0 RTL and the B1 copy. Each bad input must change
# exactly one line.
$(FORMAL_MUTANTS)/length_clear_wins.sv: rtl/mxu_registers.sv
	mkdir -p $(dir $@)
	sed -e 's/^      wgt_length    <= wgt_length_error || (wgt_length \&\& !clear_write);$$/      wgt_length    <= (wgt_length_error || wgt_length) \&\& !clear_write;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(FORMAL_MUTANTS)/b1/parity_clear_wins.sv: $(FORMAL_B1_SOURCE)/patched
	mkdir -p $(dir $@)
	sed -e 's/^      parity_flags <= parity_error | (parity_flags \& ~{CHANNELS{clear_write}});$$/      parity_flags <= (parity_error | parity_flags) \& ~{CHANNELS{clear_write}};/' \
	  $(FORMAL_B1_SOURCE)/rtl/mxu_registers.sv > $@
	test "$$(diff $(FORMAL_B1_SOURCE)/rtl/mxu_registers.sv $@ | grep -c '^>')" = 1

formal-error-flags: $(FORMAL_B1_SOURCE)/patched
	mkdir -p $(FORMAL_BUILD)
	$(call run_proof,error_flags.sby,release)
	$(call run_proof,error_flags.sby,b1)

formal-error-flags-bad-input: $(FORMAL_MUTANTS)/length_clear_wins.sv $(FORMAL_MUTANTS)/b1/parity_clear_wins.sv
	mkdir -p $(FORMAL_BUILD)
	$(call run_bad_proof,error_flags.sby,bad_input)
	$(call run_bad_proof,error_flags.sby,b1_bad_input)
	$(call run_bad_proof,error_flags.sby,release_parity_bad_input)
