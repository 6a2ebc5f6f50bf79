# The tile testbench in the four-state simulator, and its failure on two broken tiles
TILE_BENCH_BUILD := $(CURDIR)/build/tile_bench

# tile_bench_run: file list and log, passing only on a last line of BENCH PASS
# A failed assertion ends the run, so that its log cannot reach that line.
define tile_bench_run
	poppy sim -f $(1) --top mxu_tile_tb --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 --stop-after-errors 1 \
	  +seed=1 +period_ns=1.0 > $(2) 2>&1; \
	  test "$$(grep -v '^- ' $(2) | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(2)
endef

.PHONY: tile-bench tile-bench-bad-input

tile-bench:
	mkdir -p $(TILE_BENCH_BUILD)
	$(call tile_bench_run,tb/mxu_tile_tb.f,$(TILE_BENCH_BUILD)/tile_bench.log)

# Broken copies: bit 30 of a queued drain word inverted, and the dictionary clocked on the falling edge
tile-bench-bad-input:
	rm -rf $(TILE_BENCH_BUILD)/drain_bit30 $(TILE_BENCH_BUILD)/dictionary_clock
	mkdir -p $(TILE_BENCH_BUILD)/drain_bit30 $(TILE_BENCH_BUILD)/dictionary_clock
	sed -e 's/dr_data <= queue_count != 0 ? queue\[queue_head\] : landing_word;/dr_data <= queue_count != 0 ? queue[queue_head] ^ 64'"'"'h4000_0000 : landing_word;/' \
	  rtl/mxu_tile_drain.sv > $(TILE_BENCH_BUILD)/drain_bit30/mxu_tile_drain.sv
	! cmp -s rtl/mxu_tile_drain.sv $(TILE_BENCH_BUILD)/drain_bit30/mxu_tile_drain.sv
	sed -e 's/^    \.clk         (clk),$$/    .clk         (~clk),/' \
	  rtl/mxu_column_decoder.sv > $(TILE_BENCH_BUILD)/dictionary_clock/mxu_column_decoder.sv
	! cmp -s rtl/mxu_column_decoder.sv $(TILE_BENCH_BUILD)/dictionary_clock/mxu_column_decoder.sv
	for broken in drain_bit30/mxu_tile_drain.sv dictionary_clock/mxu_column_decoder.sv; do \
	  file=$$(basename $$broken); broken=$$(dirname $$broken); \
	  sed -e "s|^rtl/$$file$$|$(TILE_BENCH_BUILD)/$$broken/$$file|" rtl/mxu_tile.f > $(TILE_BENCH_BUILD)/$$broken/tile.f; \
	  ! cmp -s rtl/mxu_tile.f $(TILE_BENCH_BUILD)/$$broken/tile.f || exit 1; \
	  sed -e "s|^-f rtl/mxu_tile.f$$|-f $(TILE_BENCH_BUILD)/$$broken/tile.f|" tb/mxu_tile_tb.f > $(TILE_BENCH_BUILD)/$$broken/bench.f; \
	  if $(call tile_bench_run,$(TILE_BENCH_BUILD)/$$broken/bench.f,$(TILE_BENCH_BUILD)/$$broken.log); then \
	    echo "tile bench passed on $$broken"; exit 1; fi; \
	  grep -m1 "BENCH FAIL" $(TILE_BENCH_BUILD)/$$broken.log; \
	done
