# bench targets
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_JOBS ?= 4
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/qru_tb

BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/qru_top.json'))['files']))")
BENCH_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_SOURCES = $(BENCH_RTL) tb/qru_tb.sv

BENCH_RUNS := workload chained backpressure out_of_order load_in_join \
  ring core_reset ring_reset early_beat first_access short_reset edge_cases
bench_args_backpressure := +seed=7
bench_args = +test=$(1) $(bench_args_$(1)) +period_ns=9.435

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) designs/qru_top.json
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module qru_tb --build-jobs $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/obj -o qru_tb \
	  $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench_timed = start=$$(date +%s%N); \
  $(BENCH_BIN) $(call bench_args,$(1)) > $(BENCH_DIR)/runs/$(1).log 2>&1; \
  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  printf "%-14s %6d ms  %s\n" $(1) $$elapsed "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/runs/$(1).log || echo 'no verdict')" \
  | tee -a $(BENCH_DIR)/summary.txt

# runs one after another so the times add up as in sign-off
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@rm -f $(BENCH_DIR)/summary.txt
	@$(foreach run,$(BENCH_RUNS),$(call bench_timed,$(run));)
	@! grep -v "BENCH PASS$$" $(BENCH_DIR)/summary.txt > /dev/null

bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	$(BENCH_BIN) $(call bench_args,$(TEST)) > $(BENCH_DIR)/runs/$(TEST).log 2>&1; \
	  grep -E "MISMATCH|FIGURE|^join|BENCH" $(BENCH_DIR)/runs/$(TEST).log | head -60
