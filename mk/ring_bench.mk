# ring node unit bench
RING_BENCH_DIR := $(BUILD)/ring_bench
RING_BENCH_BIN := $(RING_BENCH_DIR)/obj/qru_ring_tb
RING_BENCH_SOURCES := rtl/qru_ring.sv rtl/qru_ring_port.sv rtl/qru_sync.sv tb/qru_ring_tb.sv

.PHONY: ring-bench ring-bench-build

ring-bench-build: $(RING_BENCH_BIN)

$(RING_BENCH_BIN): $(RING_BENCH_SOURCES)
	mkdir -p $(RING_BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module qru_ring_tb --build-jobs $(BENCH_JOBS) \
	  -Mdir $(RING_BENCH_DIR)/obj -o qru_ring_tb \
	  $(RING_BENCH_SOURCES) > $(RING_BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(RING_BENCH_DIR)/build.log; exit 1)

# the last verdict in the log decides, so a run without one fails
ring-bench: $(RING_BENCH_BIN)
	@start=$$(date +%s%N); \
	  $(RING_BENCH_BIN) > $(RING_BENCH_DIR)/run.log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -E "^MISMATCH" $(RING_BENCH_DIR)/run.log | head -40; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(RING_BENCH_DIR)/run.log | tail -n 1); \
	  printf "%-14s %6d ms  %s\n" ring_bench $$elapsed "$${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS"
