# own layout checks
# Each -bad target builds a broken input and passes only when its check
# fails on it.
OWN_LAYOUT_MK := $(lastword $(MAKEFILE_LIST))

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
THREADS ?= 8
LAYOUT_CPUS ?= 0-$(shell expr $(THREADS) - 1)
LAYOUT_TIMEOUT ?= 3600
OWN ?= $(BUILD)/own
LAYOUT_SCRIPTS = scripts/layout_checks
LAYOUT_RUN = env THREADS=$(THREADS) timeout $(LAYOUT_TIMEOUT) taskset -c $(LAYOUT_CPUS)
LAYOUT_OPENROAD = openroad -no_init -exit

PART_ODB ?= $(BUILD)/qru_part/final.odb
TOP_ODB ?= $(BUILD)/qru_top/final.odb
PART_SIGNOFF ?= $(SIGNOFF_OUT)/qru_part
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/qru_top
SIGNOFF_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
SIGNOFF_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PART_INSTANCES = u_part0 u_part1 u_part2 u_part3

# corners
# sign-off names its SPEF files after the cell library's corner
SRAM_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist
CELL_LIB_STEM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
SRAM_LIB_STEM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)
signoff_corner_slow = slow_1p08V_125C
signoff_corner_fast = fast_1p32V_m40C
corner_libs_slow = $(CELL_LIB_STEM)_slow_1p08V_125C.lib $(SRAM_LIB_STEM)_slow_1p08V_125C.lib
corner_libs_fast = $(CELL_LIB_STEM)_fast_1p32V_m40C.lib $(SRAM_LIB_STEM)_fast_1p32V_m55C.lib
part_spef = $(PART_SIGNOFF)/parasitics/$(signoff_corner_$(1)).spef
top_spef = $(TOP_SIGNOFF)/parasitics/$(signoff_corner_$(1)).spef

# flat timing
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_SDC ?= constraints/qru_top.sdc
FLAT_EXTRA_SDC ?=
flat_sessions = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_inputs = $(SIGNOFF_PART_NETLIST) $(SIGNOFF_TOP_NETLIST) $(FLAT_SDC) constraints/grade.tcl $(FLAT_EXTRA_SDC) \
  $(LAYOUT_SCRIPTS)/flat_timing.tcl

# $(1) corner, $(2) mode, $(3) result file, $(4) register arrivals or empty, $(5) extra SDC
flat_session = mkdir -p $(dir $(3)) && env FLAT_CORNER=$(1) FLAT_CORNER_NAME=$(signoff_corner_$(1)) FLAT_MODE=$(2) \
  FLAT_LIBS="$(corner_libs_$(1))" \
  FLAT_PART_NETLIST=$(SIGNOFF_PART_NETLIST) FLAT_TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) \
  FLAT_PART_SPEF=$(call part_spef,$(1)) FLAT_TOP_SPEF=$(call top_spef,$(1)) \
  FLAT_SDC=$(FLAT_SDC) FLAT_EXTRA_SDC="$(5)" FLAT_INSTANCES="$(PART_INSTANCES)" \
  FLAT_RESULT=$(3) FLAT_ARRIVALS=$(4) $(LAYOUT_RUN) sta -no_init -exit $(LAYOUT_SCRIPTS)/flat_timing.tcl \
  > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; false; }

.PHONY: own-layout flat-timing clock-flat util-channels ir-sum
.PHONY: own-layout-bad flat-timing-bad clock-flat-bad util-bad ir-sum-bad

# every check runs, so one failure doesn't hide the next
own-layout:
	@failed=; for check in flat-timing clock-flat util-channels ir-sum; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(OWN_LAYOUT_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own layout checks failed:$$failed"; exit 1; fi; \
	echo "own layout checks passed"

own-layout-bad: flat-timing-bad clock-flat-bad util-bad ir-sum-bad

# one session for each corner and mode
# The slow func session also lists the clock arrival at every flop and SRAM.
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))
flat_arrivals = $(if $(filter slow_func,$(1)),$(OWN)/flat_timing/arrivals_slow.tsv)
$(OWN)/flat_timing/%.txt: $(flat_inputs) $(call part_spef,slow) $(call part_spef,fast) \
    $(call top_spef,slow) $(call top_spef,fast)
	@echo "flat timing $*"
	@$(call flat_session,$(call flat_corner,$*),$(call flat_mode,$*),$@,$(call flat_arrivals,$*),$(FLAT_EXTRA_SDC))

$(OWN)/flat_timing/arrivals_slow.tsv: $(OWN)/flat_timing/slow_func.txt

# A failed session leaves no result, which the table reports. Sessions are
# mostly single-threaded, so FLAT_JOBS of them may run side by side.
FLAT_JOBS ?= 1
flat-timing:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) -f $(OWN_LAYOUT_MK) \
	  $(addprefix $(OWN)/flat_timing/,$(addsuffix .txt,$(flat_sessions))) || true
	@python3 $(LAYOUT_SCRIPTS)/flat_table.py $(addprefix $(OWN)/flat_timing/,$(addsuffix .txt,$(flat_sessions))) \
	  > $(OWN)/flat_timing/summary.txt; status=$$?; cat $(OWN)/flat_timing/summary.txt; exit $$status

# clock per partition instance and of the top's own
# Every net above the leaf buffers is trunk, at both levels and whatever
# its length, and ring_clk's tree is the top's own.
TRUNK_RULE ?= clock_trunk
TRUNK_SHARE ?= 95
TRUNK_PORTS_part = clk
TRUNK_PORTS_top = clk ring_clk
INSERTION_MAX ?= 5.1
SKEW_MAX ?= 0.7

# $(1) level, $(2) database, $(3) result
trunk_lengths = mkdir -p $(dir $(3)) && env TRUNK_LEVEL=$(1) TRUNK_ODB=$(2) TRUNK_LIBS="$(corner_libs_slow)" \
  TRUNK_PORTS="$(TRUNK_PORTS_$(1))" TRUNK_PART_MASTER=qru_part TRUNK_RULE=$(TRUNK_RULE) TRUNK_RESULT=$(3) \
  $(LAYOUT_RUN) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/clock_trunk.tcl > $(basename $(3)).log 2>&1 \
  || { tail -5 $(basename $(3)).log; false; }

# $(1) partition trunk, $(2) top trunk, $(3) arrivals
clock_judge = python3 $(LAYOUT_SCRIPTS)/clock_flat.py --part $(1) --top $(2) --arrivals $(3) \
  --instances $(PART_INSTANCES) --rule $(TRUNK_RULE) --share $(TRUNK_SHARE) --insertion $(INSERTION_MAX) \
  --skew $(SKEW_MAX)

$(OWN)/clock_flat/part_trunk.tsv: $(PART_ODB) $(LAYOUT_SCRIPTS)/clock_trunk.tcl
	@$(call trunk_lengths,part,$<,$@)

$(OWN)/clock_flat/top_trunk.tsv: $(TOP_ODB) $(LAYOUT_SCRIPTS)/clock_trunk.tcl
	@$(call trunk_lengths,top,$<,$@)

clock-flat: $(OWN)/clock_flat/part_trunk.tsv $(OWN)/clock_flat/top_trunk.tsv $(OWN)/flat_timing/arrivals_slow.tsv
	@$(call clock_judge,$(word 1,$^),$(word 2,$^),$(word 3,$^)) > $(OWN)/clock_flat/summary.txt; \
	  status=$$?; cat $(OWN)/clock_flat/summary.txt; exit $$status

# partition utilization and channels at the top
# The partition's outline was sized for 52% placed, within 3.5 points
# (floorplan document, section Partition). The routed figure is reported
# beside it.
PART_PLACE_ODB ?= $(BUILD)/qru_part/place.odb
UTIL_PLAN ?= 52
UTIL_TOLERANCE ?= 3.5
CHANNEL_MAX ?= 30
CHANNEL_REGION_MIN ?= 60

# $(1) figure, $(2) database, $(3) log, $(4) 1 to judge utilization
floorplan_figure = mkdir -p $(dir $(3)) && env FLOORPLAN_FIGURE=$(1) FLOORPLAN_ODB=$(2) UTIL_PLAN=$(UTIL_PLAN) \
  UTIL_TOLERANCE=$(UTIL_TOLERANCE) UTIL_JUDGE=$(4) CHANNEL_PART_MASTER=qru_part CHANNEL_MAX=$(CHANNEL_MAX) \
  CHANNEL_REGION_MIN=$(CHANNEL_REGION_MIN) \
  $(LAYOUT_RUN) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/floorplan_figures.tcl > $(3) 2>&1; status=$$?; \
  grep -v $(openroad_banner) $(3); exit $$status
openroad_banner = '^\[INFO\|^OpenROAD \|^Features\|^This program\|^Components'

util-channels:
	@status=0; \
	( $(call floorplan_figure,utilization,$(PART_PLACE_ODB),$(OWN)/floorplan/utilization.log,1) ) || status=1; \
	( $(call floorplan_figure,utilization,$(PART_ODB),$(OWN)/floorplan/utilization_routed.log,0) ) || status=1; \
	( $(call floorplan_figure,channels,$(TOP_ODB),$(OWN)/floorplan/channels.log,0) ) || status=1; \
	exit $$status

# supply drop of both levels
IR_SUM_MAX ?= 3

ir-sum:
	@mkdir -p $(OWN)/ir_sum
	@python3 $(LAYOUT_SCRIPTS)/ir_sum.py --part $(PART_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json \
	  --limit $(IR_SUM_MAX) > $(OWN)/ir_sum/summary.txt; status=$$?; cat $(OWN)/ir_sum/summary.txt; exit $$status

# bad inputs
# Each target passes only if its check fails with the expected line, so a
# crash or a missing input does not count as the wanted failure.
LAYOUT_BAD = $(OWN)/bad
bad_flat = $(LAYOUT_BAD)/flat_timing
bad_clock = $(LAYOUT_BAD)/clock_flat
bad_floorplan = $(LAYOUT_BAD)/floorplan
bad_ir = $(LAYOUT_BAD)/ir_sum

# setup and hold uncertainty larger than the period
flat-timing-bad:
	@mkdir -p $(bad_flat)
	@printf '%s\n' 'set_clock_uncertainty -setup 20.0 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 20.0 [get_clocks clk]' > $(bad_flat)/uncertainty.sdc
	@rm -f $(bad_flat)/slow_func.txt
	@$(call flat_session,slow,func,$(bad_flat)/slow_func.txt,,$(bad_flat)/uncertainty.sdc)
	@python3 $(LAYOUT_SCRIPTS)/flat_table.py $(bad_flat)/slow_func.txt > $(bad_flat)/summary.txt; \
	  status=$$?; cat $(bad_flat)/summary.txt; test $$status -eq 1 \
	  && grep -q '^FAIL setup slack' $(bad_flat)/summary.txt && grep -q '^FAIL hold slack' $(bad_flat)/summary.txt \
	  && echo "flat-timing-bad: failed as expected"

# $(1) database, $(2) longest or shortest, $(3) level of the copy
# The name of the net that lost its rule goes to $(bad_clock)/$(3).net.
strip_rule = env RULE_ODB=$(1) RULE_NAME=$(TRUNK_RULE) RULE_PICK=$(2) RULE_OUT=$(bad_clock)/$(3)_no_rule.odb \
  $(LAYOUT_RUN) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/remove_trunk_rule.tcl > $(bad_clock)/remove_$(3).log 2>&1 \
  || { tail -5 $(bad_clock)/remove_$(3).log; false; } \
  && grep '^rule ' $(bad_clock)/remove_$(3).log \
  && sed -n 's/^rule .* taken off \(.*\) (span .*/\1/p' $(bad_clock)/remove_$(3).log > $(bad_clock)/$(3).net \
  && test -s $(bad_clock)/$(3).net

# $(1) partition trunk, $(2) top trunk, $(3) arrivals, $(4) summary, true only when the check fails
clock_fails = $(call clock_judge,$(1),$(2),$(3)) > $(4); status=$$?; cat $(4); test $$status -eq 1

# Four broken inputs, each of which must fail the check: the partition's
# largest trunk net and the top's shortest without the rule, one SRAM clock
# pin of each instance and of the top past the insertion bar, and one of the
# top's flops with no clock arrival.
clock-flat-bad: $(OWN)/clock_flat/part_trunk.tsv $(OWN)/clock_flat/top_trunk.tsv $(OWN)/flat_timing/arrivals_slow.tsv
	@mkdir -p $(bad_clock)
	@rm -f $(bad_clock)/*.net $(bad_clock)/*.txt

	@$(call strip_rule,$(PART_ODB),longest,part)
	@$(call trunk_lengths,part,$(bad_clock)/part_no_rule.odb,$(bad_clock)/part_trunk.tsv)
	@$(call clock_fails,$(bad_clock)/part_trunk.tsv,$(word 2,$^),$(word 3,$^),$(bad_clock)/part_rule.txt) \
	  && grep -q "^FAIL partition: [0-9]* of [0-9]* trunk nets without $(TRUNK_RULE)" $(bad_clock)/part_rule.txt \
	  && grep -qF " $$(cat $(bad_clock)/part.net)  span " $(bad_clock)/part_rule.txt
	@rm -f $(bad_clock)/part_no_rule.odb

	@$(call strip_rule,$(TOP_ODB),shortest,top)
	@$(call trunk_lengths,top,$(bad_clock)/top_no_rule.odb,$(bad_clock)/top_trunk.tsv)
	@$(call clock_fails,$(word 1,$^),$(bad_clock)/top_trunk.tsv,$(word 3,$^),$(bad_clock)/top_rule.txt) \
	  && grep -q "^FAIL top: [0-9]* of [0-9]* trunk nets without $(TRUNK_RULE)" $(bad_clock)/top_rule.txt \
	  && grep -qF " $$(cat $(bad_clock)/top.net)  span " $(bad_clock)/top_rule.txt
	@rm -f $(bad_clock)/top_no_rule.odb

	@awk -F '\t' -v OFS='\t' -v late=$(INSERTION_MAX) -v groups=$(words top $(PART_INSTANCES)) \
	  -v pins=$(bad_clock)/late.pins \
	  'NR > 1 && $$3 == "sram" && $$4 != "-" && !($$1 in raised) { raised[$$1] = 1; count++; \
	  $$5 = sprintf("%.4f", late + 0.5); print $$2 > pins } { print } END { if (count != groups) exit 1 }' \
	  $(word 3,$^) > $(bad_clock)/arrivals_late.tsv
	@$(call clock_fails,$(word 1,$^),$(word 2,$^),$(bad_clock)/arrivals_late.tsv,$(bad_clock)/sram_late.txt) \
	  && while read -r pin; do \
	    grep -qF " at $$pin, over $(INSERTION_MAX) ns" $(bad_clock)/sram_late.txt || exit 1; \
	  done < $(bad_clock)/late.pins

	@awk -F '\t' -v OFS='\t' -v pins=$(bad_clock)/unclocked.pins \
	  'NR > 1 && $$1 == "top" && $$3 == "flop" && $$4 != "-" && !done { done = 1; $$4 = $$5 = $$6 = "-"; \
	  print $$2 > pins } { print } END { if (!done) exit 1 }' \
	  $(word 3,$^) > $(bad_clock)/arrivals_unclocked.tsv
	@$(call clock_fails,$(word 1,$^),$(word 2,$^),$(bad_clock)/arrivals_unclocked.tsv,$(bad_clock)/unclocked.txt) \
	  && grep -q "^FAIL top own: [0-9]* of [0-9]* clock pins without a clock arrival" $(bad_clock)/unclocked.txt \
	  && grep -qF " $$(cat $(bad_clock)/unclocked.pins) (flop)" $(bad_clock)/unclocked.txt
	@echo "clock-flat-bad: failed as expected"

# bars tightened below the measured figures
util-bad:
	@mkdir -p $(bad_floorplan)
	@$(MAKE) --no-print-directory -f $(OWN_LAYOUT_MK) util-channels OWN=$(LAYOUT_BAD) UTIL_PLAN=45 CHANNEL_MAX=25 \
	  > $(LAYOUT_BAD)/floorplan.txt 2>&1; status=$$?; mv $(LAYOUT_BAD)/floorplan.txt $(bad_floorplan)/summary.txt; \
	  cat $(bad_floorplan)/summary.txt; test $$status -ne 0 \
	  && grep -q '^FAIL utilization .* from the plan of 45.0%' $(bad_floorplan)/summary.txt \
	  && grep -q '^FAIL channel between u_part0 and u_part1 is .* over 25 um' $(bad_floorplan)/summary.txt \
	  && echo "util-bad: failed as expected"

# a drop over the sum's bar, then a missing report
ir-sum-bad:
	@mkdir -p $(bad_ir)
	@python3 $(LAYOUT_SCRIPTS)/bad_ir_report.py $(bad_ir)/part/report.json --name qru_part --drop 1.2
	@python3 $(LAYOUT_SCRIPTS)/bad_ir_report.py $(bad_ir)/top/report.json --name qru_top --drop 2.5
	@python3 $(LAYOUT_SCRIPTS)/ir_sum.py --part $(bad_ir)/part/report.json --top $(bad_ir)/top/report.json \
	  --limit $(IR_SUM_MAX) > $(bad_ir)/large.txt; status=$$?; cat $(bad_ir)/large.txt; \
	  test $$status -eq 1 && grep -q '^FAIL drop of both levels 3.700%' $(bad_ir)/large.txt
	@rm -f $(bad_ir)/missing/report.json
	@python3 $(LAYOUT_SCRIPTS)/ir_sum.py --part $(bad_ir)/missing/report.json --top $(bad_ir)/top/report.json \
	  --limit $(IR_SUM_MAX) > $(bad_ir)/missing.txt; status=$$?; cat $(bad_ir)/missing.txt; \
	  test $$status -eq 2 && grep -q '^ERROR partition: no sign-off report' $(bad_ir)/missing.txt
	@echo "ir-sum-bad: failed as expected"
