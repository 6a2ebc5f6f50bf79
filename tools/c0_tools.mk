# The fence run of C0's testbench (eco/c0/tb_fence.patch) alone in Poppy, on RTL without C0's fix
# It must fail on B1's patched RTL, and on release 1.0's RTL it runs for the record, where it fails too.
C0_TB_PATCHES := $(sort $(wildcard eco/c0/tb*.patch))
FENCE_RUN     := +test=fence +seed=13
FENCE_BAD     := $(CURDIR)/build/fence_bad
FENCE_RELEASE := $(CURDIR)/build/fence_release

.PHONY: fence-bad-input fence-release c0-fence-sweep

# Every offset of the sweep on C0's sources. Sign-off's bench runs the offsets around the fence's
# cycle alone, inside the packet run, since its runs are limited in number and time.
c0-fence-sweep: $(C0_STAMP)
	$(call cut_bench_run,$(C0_SOURCES),$(FENCE_RUN),$(C0_BUILD)/fence_sweep.log)
	@echo "c0-fence-sweep: $$(grep -c 'extra set [0-9]* at offset' $(C0_BUILD)/fence_sweep.log) cases, $$(grep '^FIGURE cycles' $(C0_BUILD)/fence_sweep.log)"

$(FENCE_BAD)/patched.stamp: $(B1_PATCHES) $(C0_TB_PATCHES) $(SOURCE_FILES)
	$(call patched_sources,$(FENCE_BAD),$(B1_PATCHES) $(C0_TB_PATCHES))

fence-bad-input: $(FENCE_BAD)/patched.stamp
	! { $(call cut_bench_run,$(FENCE_BAD),$(FENCE_RUN),$(FENCE_BAD)/fence.log); }
	grep -m1 "BENCH FAIL" $(FENCE_BAD)/fence.log | grep -q "layer [0-9]* tile 0 position 0 beat 0"
	@echo "fence-bad-input: the fence run fails on B1's RTL, $$(grep -m1 'BENCH FAIL' $(FENCE_BAD)/fence.log | cut -c1-80)"

# Release 1.0's RTL with B1's and C0's testbench patches, which must apply without fuzz
fence-release:
	rm -rf $(FENCE_RELEASE) && mkdir -p $(FENCE_RELEASE)
	cp -r rtl tb macros $(FENCE_RELEASE)/
	for patch in $(filter eco/b1/tb%,$(B1_PATCHES)) $(C0_TB_PATCHES); do \
	  patch -d $(FENCE_RELEASE) -p1 -F0 -s --no-backup-if-mismatch < $$patch || exit 1; done
	! { $(call cut_bench_run,$(FENCE_RELEASE),$(FENCE_RUN),$(FENCE_RELEASE)/fence.log); }
	grep -m1 "BENCH FAIL" $(FENCE_RELEASE)/fence.log | grep -q "layer [0-9]* tile 0 position 0 beat 0"
	@echo "fence-release: the fence run fails on release 1.0, $$(grep -m1 'BENCH FAIL' $(FENCE_RELEASE)/fence.log | cut -c1-80)"
