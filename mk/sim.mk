PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# regenerate elsewhere and compare, so stale committed vectors are caught
cases-check:
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py $(BUILD)/cases
	diff -rq --exclude=README.rst --exclude=pin_wires tests/cases $(BUILD)/cases

model-test:
	$(PYTHON) model/test_model.py
