# Revision C0: a metal-only ECO on B2 that fixes the landing reported in the fence's cycle
# Its patches in eco/c0 apply after B1's to the same copy of rtl/, tb/ and macros/.
C0_BUILD   = $(CURDIR)/build/c0
C0_SOURCES = $(C0_BUILD)/src
C0_PATCHES = $(B1_PATCHES) eco/c0/rtl.patch $(sort $(wildcard eco/c0/tb*.patch))
C0_STAMP   = $(C0_SOURCES)/patched.stamp

.PHONY: c0-sources c0-bench

$(C0_STAMP): $(C0_PATCHES) $(SOURCE_FILES)
	$(call patched_sources,$(C0_SOURCES),$(C0_PATCHES))

c0-sources: $(C0_STAMP)

# Every bench run of C0's design file on the patched sources
c0-bench: $(C0_STAMP)
	BENCH_OUT=$(C0_BUILD)/bench tools/bench_simulator.sh $(CURDIR)/designs/mxu_cluster_c0.json $(C0_SOURCES)
