# scan shift on the gate netlists, unknown values on the rtl
PYTHON ?= python3
OWN ?= $(BUILD)/own
OWN_CPUS ?= 13-14
OWN_RUN = taskset -c $(OWN_CPUS)

PART_NETLIST ?= $(BUILD)/qru_part/final.v
TOP_NETLIST ?= $(BUILD)/qru_top/final.v
PART_SCAN_METRICS ?= $(BUILD)/qru_part/place_metrics.tcl
TOP_SCAN_METRICS ?= $(BUILD)/qru_top/place_metrics.tcl
SCAN_SHIFT = $(PYTHON) scripts/scan_shift/scan_shift.py
XCHECK = $(PYTHON) scripts/xcheck/xcheck.py --design designs/qru_top.json --case tests/cases/small

# $(1) report file, $(2) command, whose exit status is passed on
own_report = mkdir -p $(dir $(1)); $(OWN_RUN) $(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-bad xcheck xcheck-bad

scan_shift_part = $(call own_report,$(OWN)/scan_shift/qru_part.txt,$(SCAN_SHIFT) check --level qru_part \
  --netlist $(PART_NETLIST) --metrics $(PART_SCAN_METRICS) --work $(OWN)/scan_shift/qru_part)
scan_shift_top = $(call own_report,$(OWN)/scan_shift/qru_top.txt,$(SCAN_SHIFT) check --level qru_top \
  --netlist $(TOP_NETLIST) --part-netlist $(PART_NETLIST) --metrics $(TOP_SCAN_METRICS) \
  --work $(OWN)/scan_shift/qru_top)

# both levels run, so a failing partition does not hide the top
scan-shift:
	@failed=0; \
	($(scan_shift_part)) || failed=$$((failed + 1)); \
	($(scan_shift_top)) || failed=$$((failed + 1)); \
	echo "scan shift: $$failed of 2 levels failed"; \
	test $$failed -eq 0

scan-shift-part:
	@$(scan_shift_part)

scan-shift-top:
	@$(scan_shift_top)

# partition chain 1 opened half way along, in a copy under $(OWN)
scan-shift-bad:
	@$(call own_report,$(OWN)/scan_shift_bad/qru_part.txt,$(SCAN_SHIFT) bad --level qru_part --chain 1 \
	  --netlist $(PART_NETLIST) --metrics $(PART_SCAN_METRICS) --work $(OWN)/scan_shift_bad)

xcheck:
	@$(call own_report,$(OWN)/xcheck/report.txt,$(XCHECK) --work $(OWN)/xcheck)

# the copy's STATUS.ABORTED flop has no reset
xcheck-bad:
	@$(call own_report,$(OWN)/xcheck_bad/report.txt,$(XCHECK) --bad --work $(OWN)/xcheck_bad)
