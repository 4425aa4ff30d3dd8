# hand-off set of both levels
# The files are made by a make of this file alone, so that a missing input
# stops the hand-off instead of starting the flow stage or sign-off run
# that would write it.
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
OWN ?= $(BUILD)/own
THREADS ?= 8
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOG ?= $(BUILD)/handoff_log
HANDOFF_CPUS ?= 0-$(shell expr $(THREADS) - 1)
# 1 hands off a set whose levels or sign-off runs do not belong together,
# with the mismatches listed in provenance.txt
ACCEPT_MISMATCH ?= 0

HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_TIMED = slow fast
handoff_corner_slow = slow_1p08V_125C
handoff_corner_typ = typ_1p20V_25C
handoff_corner_fast = fast_1p32V_m40C
# sign-off's RC against the nominal extraction, slow, typ and fast
HANDOFF_RC_SCALE = 1.12 1.0 0.88
HANDOFF_REPORTS = setup hold max_slew max_capacitance
SRAM_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

part_build = $(BUILD)/qru_part
top_build = $(BUILD)/qru_top
part_out = $(HANDOFF)/qru_part
top_out = $(HANDOFF)/qru_top
timing_dir = $(SIGNOFF_OUT)/$(1)/timing/$(2)/$(handoff_corner_$(3))

# inputs
handoff_inputs = \
  $(addprefix $(part_build)/,final.odb final.gds final.v abstract.inputs qru_part.lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(part_build)/qru_part_$(corner).lib $(part_build)/qru_part_$(corner).spef) \
  $(addprefix $(top_build)/,final.odb final.gds final.v final.inputs route.inputs eco.inputs) \
  $(part_build)/route.odb $(addprefix $(BUILD)/qru_part_impl/,abstract.inputs qru_part.lef) \
  $(foreach level,qru_part qru_top,$(SIGNOFF_OUT)/$(level)/report.json \
    $(foreach mode,$(HANDOFF_MODES),\
      $(foreach corner,$(HANDOFF_CORNERS),$(call timing_dir,$(level),$(mode),$(corner))/effective.sdc) \
      $(foreach corner,$(HANDOFF_TIMED),$(addprefix $(call timing_dir,$(level),$(mode),$(corner))/,\
        sta.tsv $(addsuffix .rpt,$(HANDOFF_REPORTS)))))) \
  $(OWN)/clock_flat/summary.txt \
  constraints/qru_part.sdc constraints/qru_top.sdc constraints/grade.tcl $(RCX_RULES)

.PHONY: handoff handoff-files handoff-bad FORCE

handoff:
	@missing=; for file in $(handoff_inputs); do test -f $$file || missing="$$missing $$file"; done; \
	for file in $$missing; do echo "handoff: missing $$file"; done; test -z "$$missing"
	@$(MAKE) --no-print-directory -j 1 -f $(HANDOFF_MK) handoff-files

# a record of the commit and command behind each file, for the manifest
handoff_commit = $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
# $(1) file handed off, $(2) command
made = mkdir -p $(HANDOFF_LOG)/made && printf '%s\t%s\n' '$(handoff_commit)' '$(2)' \
  > $(HANDOFF_LOG)/made/$(subst /,__,$(patsubst $(HANDOFF)/%,%,$(1)))

# $(1) file handed off, $(2) source
define copied
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	@$$(call made,$$@,cp $$<)
handoff_files += $(1)
endef

# provenance
# Runs every time and before everything else. It hashes the delivered
# databases, GDS and views against what the flow stages and sign-off runs
# recorded, because a top built or signed off on another partition run is
# easy to miss.
handoff_files = $(HANDOFF)/provenance.txt
$(HANDOFF)/provenance.txt: FORCE
	@mkdir -p $(@D)
	@python3 $(HANDOFF_SCRIPTS)/provenance.py --build $(BUILD) --signoff $(SIGNOFF_OUT) \
	  $(if $(filter 1,$(ACCEPT_MISMATCH)),--accept) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; exit $$status; fi; mv $@.new $@
	@$(call made,$@,python3 $(HANDOFF_SCRIPTS)/provenance.py$(if $(filter 1,$(ACCEPT_MISMATCH)), --accept))

# layout
$(eval $(call copied,$(part_out)/qru_part.gds,$(part_build)/final.gds))
$(eval $(call copied,$(top_out)/qru_top.gds,$(top_build)/final.gds))
$(eval $(call copied,$(part_out)/qru_part.lef,$(part_build)/qru_part.lef))

# $(1) level, $(2) levels whose placed masters must have layout, $(3) placements expected
gds_check = env GDS_FILE=$(HANDOFF)/$(1)/$(1).gds GDS_TOP=$(1) GDS_LEVELS="$(2)" GDS_EXPECT="$(3)" \
  taskset -c $(HANDOFF_CPUS) klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py > $(HANDOFF_LOG)/$(1)_gds.log 2>&1; \
  status=$$?; cat $(HANDOFF_LOG)/$(1)_gds.log; exit $$status

$(part_out)/gds_check.txt: $(part_out)/qru_part.gds $(HANDOFF_SCRIPTS)/gds_check.py
	@mkdir -p $(HANDOFF_LOG)
	@$(call gds_check,qru_part,qru_part,$(SRAM_MASTER)=4)
	@cp $(HANDOFF_LOG)/qru_part_gds.log $@
	@$(call made,$@,klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py on qru_part.gds)

$(top_out)/gds_check.txt: $(top_out)/qru_top.gds $(HANDOFF_SCRIPTS)/gds_check.py
	@mkdir -p $(HANDOFF_LOG)
	@$(call gds_check,qru_top,qru_top qru_part,qru_part=4 $(SRAM_MASTER)=18)
	@cp $(HANDOFF_LOG)/qru_top_gds.log $@
	@$(call made,$@,klayout -zz -r $(HANDOFF_SCRIPTS)/gds_check.py on qru_top.gds)
handoff_files += $(part_out)/gds_check.txt $(top_out)/gds_check.txt

$(top_out)/qru_top.lef: $(top_build)/final.odb $(HANDOFF_SCRIPTS)/abstract_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	@env THREADS=$(THREADS) HANDOFF_ODB=$< HANDOFF_LEF=$@ taskset -c $(HANDOFF_CPUS) \
	  openroad -no_init -exit $(HANDOFF_SCRIPTS)/abstract_lef.tcl > $(HANDOFF_LOG)/qru_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG)/qru_top_lef.log; rm -f $@; exit 1; }
	@$(call made,$@,openroad $(HANDOFF_SCRIPTS)/abstract_lef.tcl on $<)
handoff_files += $(top_out)/qru_top.lef

# netlists
$(eval $(call copied,$(part_out)/qru_part.v,$(part_build)/final.v))
$(eval $(call copied,$(top_out)/qru_top.v,$(top_build)/final.v))

# timing views and parasitics
# The partition's come from the flow's abstract stage, which extracts its
# final database at each corner as the top's are extracted here.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call copied,$(part_out)/qru_part_$(corner).lib,$(part_build)/qru_part_$(corner).lib)) \
  $(eval $(call copied,$(part_out)/qru_part_$(corner).spef,$(part_build)/qru_part_$(corner).spef)))

view_session = env -u SIGNOFF_MODE -u SIGNOFF_ROLE -u SIGNOFF_CORNER FLOW_SETTINGS=flow/settings \
  FLOW_SCRIPTS=flow/scripts THREADS=$(THREADS) LEVEL=qru_top LEVEL_BUILD=$(HANDOFF_LOG)/qru_top \
  PART_BUILD=$(part_build) HANDOFF_ODB=$(top_build)/final.odb HANDOFF_VIEWS=$(top_out)

# one corner a session, run in turn
$(top_out)/qru_top_%.lib $(top_out)/qru_top_%.spef: $(top_build)/final.odb $(part_build)/qru_part_%.lib \
    $(HANDOFF_SCRIPTS)/views.tcl constraints/qru_top.sdc constraints/grade.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)/qru_top
	@echo "qru_top views, $*"
	@$(view_session) CORNER=$* taskset -c $(HANDOFF_CPUS) openroad -no_init -exit $(HANDOFF_SCRIPTS)/views.tcl \
	  > $(HANDOFF_LOG)/qru_top_views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG)/qru_top_views_$*.log; rm -f $(top_out)/qru_top_$*.lib $(top_out)/qru_top_$*.spef; exit 1; }
	@grep -E '^(clock port|derated checks)' $(HANDOFF_LOG)/qru_top_views_$*.log
	@$(call made,$(top_out)/qru_top_$*.lib,openroad $(HANDOFF_SCRIPTS)/views.tcl (CORNER=$*) on $<)
	@$(call made,$(top_out)/qru_top_$*.spef,openroad $(HANDOFF_SCRIPTS)/views.tcl (CORNER=$*) on $<)
handoff_files += $(foreach corner,$(HANDOFF_CORNERS),$(top_out)/qru_top_$(corner).lib $(top_out)/qru_top_$(corner).spef)

# per-corner scale of each level's extractions, read back from the files
# $(1) level
define spef_scale
$(HANDOFF)/$(1)/spef_scale.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(HANDOFF_SCRIPTS)/spef_scale.py
	@python3 $(HANDOFF_SCRIPTS)/spef_scale.py --level $(1) --spef $$(filter %.spef,$$^) --scale $(HANDOFF_RC_SCALE) \
	  $(if $(filter 1,$(ACCEPT_MISMATCH)),--accept) > $$@.new; status=$$$$?; cat $$@.new; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@.new; exit $$$$status; fi; mv $$@.new $$@
	@$$(call made,$$@,python3 $(HANDOFF_SCRIPTS)/spef_scale.py$(if $(filter 1,$(ACCEPT_MISMATCH)), --accept) on $(1)_*.spef)
handoff_files += $(HANDOFF)/$(1)/spef_scale.txt
endef
$(eval $(call spef_scale,qru_part))
$(eval $(call spef_scale,qru_top))

# constraints
# sign-off's effective SDC of each mode and corner, with its loads in pF,
# and the committed SDC, which takes its mode from SIGNOFF_MODE
# $(1) file handed off, $(2) effective SDC
define effective
$(1): $(2) $(HANDOFF_SCRIPTS)/effective_sdc.py
	@mkdir -p $$(@D)
	@python3 $(HANDOFF_SCRIPTS)/effective_sdc.py $$< $$@
	@$$(call made,$$@,python3 $(HANDOFF_SCRIPTS)/effective_sdc.py $$<)
handoff_files += $(1)
endef
$(foreach level,qru_part qru_top,\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call effective,$(HANDOFF)/$(level)/sdc/$(mode)_$(corner).sdc,$(call timing_dir,$(level),$(mode),$(corner))/effective.sdc)))) \
  $(eval $(call copied,$(HANDOFF)/$(level)/sdc/$(level).sdc,constraints/$(level).sdc)) \
  $(eval $(call copied,$(HANDOFF)/$(level)/sdc/grade.tcl,constraints/grade.tcl)))

# timing reports
$(foreach level,qru_part qru_top,\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED),$(foreach report,$(HANDOFF_REPORTS),\
    $(eval $(call copied,$(HANDOFF)/$(level)/timing/$(mode)_$(corner)/$(report).rpt,$(call timing_dir,$(level),$(mode),$(corner))/$(report).rpt))))))

# $(1) level
define timing_summary
$(HANDOFF)/$(1)/timing/summary.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMED),\
    $(addprefix $(call timing_dir,$(1),$(mode),$(corner))/,sta.tsv effective.sdc max_slew.rpt max_capacitance.rpt))) \
    $(HANDOFF_SCRIPTS)/timing_summary.py
	@mkdir -p $$(@D)
	@python3 $(HANDOFF_SCRIPTS)/timing_summary.py --timing $(SIGNOFF_OUT)/$(1)/timing --level $(1) \
	  --modes $(HANDOFF_MODES) --corners $(foreach corner,$(HANDOFF_TIMED),$(handoff_corner_$(corner))) > $$@.new \
	  && mv $$@.new $$@ || { rm -f $$@.new; exit 1; }
	@$$(call made,$$@,python3 $(HANDOFF_SCRIPTS)/timing_summary.py on $(SIGNOFF_OUT)/$(1)/timing)
handoff_files += $(HANDOFF)/$(1)/timing/summary.txt
endef
$(eval $(call timing_summary,qru_part))
$(eval $(call timing_summary,qru_top))

# clock per partition instance
# The summary of make -f mk/own_layout.mk clock-flat is taken as it
# stands. It must be newer than both final databases.
$(top_out)/clock_flat.txt: $(OWN)/clock_flat/summary.txt
	@for database in $(part_build)/final.odb $(top_build)/final.odb; do \
	  if [ ! $< -nt $$database ]; then \
	    echo "handoff: $< is older than $$database: make -f mk/own_layout.mk clock-flat"; exit 1; fi; \
	done
	@mkdir -p $(@D)
	cp $< $@
	@$(call made,$@,cp $< (make -f mk/own_layout.mk clock-flat))
handoff_files += $(top_out)/clock_flat.txt

# manifest
$(HANDOFF)/MANIFEST.txt: $(handoff_files)
	@python3 $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF) --made $(HANDOFF_LOG)/made --output $@

handoff-files: $(HANDOFF)/MANIFEST.txt

# a missing database
# Passes only when the hand-off stops on the top's final database, listed
# as missing, in a copy of the build folder without it.
bad_build = $(HANDOFF_LOG)/bad/build
handoff-bad:
	@rm -rf $(HANDOFF_LOG)/bad
	@for file in $(filter $(BUILD)/%,$(handoff_inputs)); do \
	  link=$(bad_build)/$${file#$(BUILD)/}; mkdir -p $$(dirname $$link); ln -s $$(readlink -f $$file) $$link; \
	done
	@rm $(bad_build)/qru_top/final.odb
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff BUILD=$(bad_build) > $(HANDOFF_LOG)/bad/handoff.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOG)/bad/handoff.log; test $$status -ne 0 \
	  && grep -q '^handoff: missing $(bad_build)/qru_top/final.odb$$' $(HANDOFF_LOG)/bad/handoff.log \
	  && ! test -e $(bad_build)/handoff && echo "handoff-bad: failed as expected"
