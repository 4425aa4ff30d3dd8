# check targets
SIGNOFF ?= signoff

# function checks in ci
CI_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

PART_PLACED ?= $(BUILD)/qru_part/place.odb
TOP_SYNTH ?= $(BUILD)/qru_top/synth.v

CI_STEPS := function prove pin-wires ring-bench place-part early-part floorplan early-top
CI_FLOW_STEPS := $(filter-out function,$(CI_STEPS))
CI_FUNCTION_JOBS ?= 6

.PHONY: ci lock early early-part early-top $(addprefix ci-,$(CI_STEPS))

# every step runs, so one failure doesn't hide the next
# The function checks read no layout, so they run beside the flow steps,
# which keeps CI near its 20 minutes.
ci:
	@mkdir -p $(BUILD)/ci; \
	$(MAKE) --no-print-directory ci-function SIGNOFF_JOBS=$(CI_FUNCTION_JOBS) > $(BUILD)/ci/function.log 2>&1 & \
	function_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step failed"; \
	  fi; \
	done; \
	echo "== function"; \
	if wait $$function_job; then function_passed=1; else function_passed=0; fi; \
	cat $(BUILD)/ci/function.log; \
	if [ $$function_passed = 1 ]; then \
	  passed=$$((passed + 1)); echo "== function passed"; \
	else \
	  failed=$$((failed + 1)); echo "== function failed"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run signoff/qru_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS)

# placed partition and its views, which the top's early run reads
ci-place-part:
	$(MAKE) --no-print-directory flow-part-place PART_VIEW_SOURCE=place

ci-early-part: early-part

ci-early-top:
	$(MAKE) --no-print-directory $(TOP_SYNTH)
	$(MAKE) --no-print-directory early-top

# the partition is the level CI places; the top is judged on its netlist
ci-floorplan:
	$(MAKE) --no-print-directory flow-check-part PART_VIEW_SOURCE=place

lock:
	$(SIGNOFF) lock

# constraints against the latest placed partition and synthesised top
early: early-part early-top

early-part:
	$(SIGNOFF) run signoff/qru_part.toml --early $(PART_PLACED)

early-top:
	$(SIGNOFF) run signoff/qru_top.toml --early $(TOP_SYNTH)

# equivalence of the rotation generator's normalisation with its reference
# (Verification, section Proofs); the -bad twin breaks one index and must fail
.PHONY: prove prove-bad ci-prove
PROVE_NORMALISE = $(PYTHON) scripts/proofs/prove_normalise.py rtl/qru_rotgen.sv scripts/proofs/normalise_ref.sv
prove:
	$(PROVE_NORMALISE)

prove-bad:
	@$(PROVE_NORMALISE) --break; status=$$?; \
	if [ $$status -eq 1 ]; then echo "prove-bad: PASS, the broken block fails the proof"; \
	else echo "prove-bad: FAIL, the proof gave status $$status on the broken block"; exit 1; fi

ci-prove: prove prove-bad

ci-ring-bench: ring-bench

# the pin-wire stage's script on small cases (tests/cases/pin_wires): the
# good case must give its expected DEF, and each bad one must stop it
PIN_WIRES_CASES = tests/cases/pin_wires
PIN_WIRES_SCRIPT ?= flow/scripts/pin_wires.py
.PHONY: pin-wires-test ci-pin-wires
pin-wires-test:
	@mkdir -p $(BUILD)/pin_wires_test
	python3 $(PIN_WIRES_SCRIPT) $(PIN_WIRES_CASES)/good.def $(BUILD)/pin_wires_test/good.def \
	  $(PIN_WIRES_CASES)/pins.txt $(BUILD)/pin_wires_test/good.moved
	cmp $(BUILD)/pin_wires_test/good.def $(PIN_WIRES_CASES)/good.expect.def
	test "$$(cat $(BUILD)/pin_wires_test/good.moved)" = 1000
	@for case in patch vertical far; do \
	  python3 $(PIN_WIRES_SCRIPT) $(PIN_WIRES_CASES)/$$case.def $(BUILD)/pin_wires_test/$$case.def \
	    $(PIN_WIRES_CASES)/pins.txt $(BUILD)/pin_wires_test/$$case.moved; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "pin-wires-test: $$case did not stop the script (exit $$status)"; exit 1; fi; \
	  echo "pin-wires-test: $$case stopped the script, as it must"; \
	done
	@echo "pin-wires-test: passed"
ci-pin-wires: pin-wires-test
