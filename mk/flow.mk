# flow targets
# Each stage runs when the content of its inputs changes: the .inputs file
# holds their hashes and is rewritten only when one of them differs.

FLOW_CPUS ?= 0-$(shell expr $(THREADS) - 1)
FLOW_RUN = env FLOW_SETTINGS=flow/settings FLOW_SCRIPTS=flow/scripts THREADS=$(THREADS) TMPDIR=/tmp \
  PART_BUILD=$(BUILD)/qru_part
OPENROAD = openroad -no_init -exit
VIEW_CORNERS = slow typ fast

FLOW_DESIGNS ?= designs
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGNS)/$(1).json"))["files"]))')
constraint_files = constraints/$(1).sdc constraints/grade.tcl
early_settings = $(filter-out %/cts.tcl %/route.tcl %/eco.tcl %/eco_last.tcl %/eco_cap.tcl %/eco_path.tcl %/eco_inputs.tcl,$(wildcard flow/settings/$(1)/*.tcl))
tree_settings = $(call early_settings,$(1)) flow/settings/$(1)/cts.tcl
route_settings = $(call tree_settings,$(1)) flow/settings/$(1)/route.tcl
part_views = $(BUILD)/qru_part/qru_part.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/qru_part/qru_part_$(corner).lib)

.PHONY: flow flow-part flow-part-place flow-top flow-check flow-check-part flow-check-top flow-pictures flow-final-pictures FORCE
flow: flow-part flow-top
flow-part: $(BUILD)/qru_part/final.gds $(part_views)
flow-part-place: $(BUILD)/qru_part/place.odb $(part_views)
flow-top: $(BUILD)/qru_top/final.gds
flow-pictures: $(BUILD)/qru_part/place.png $(BUILD)/qru_top/place.png
flow-final-pictures: $(BUILD)/qru_part/final.png $(BUILD)/qru_top/final.png

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
$(BUILD)/qru_part/place.png: PICTURE_MACROS =
$(BUILD)/qru_top/place.png: PICTURE_MACROS = $(abspath $(BUILD)/qru_part/qru_part.lef)
$(BUILD)/%/place.png: $(BUILD)/%/place.done flow/scripts/picture.py
	env PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS) $(PICTURE_MACROS)" \
	  timeout 600 klayout -zz -r flow/scripts/picture.py
$(BUILD)/qru_part/final.png: PICTURE_MACROS =
$(BUILD)/qru_top/final.png: PICTURE_MACROS = $(abspath $(BUILD)/qru_part/qru_part.lef)
$(BUILD)/%/final.png: $(BUILD)/%/final.done flow/scripts/picture.py
	env PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS) $(PICTURE_MACROS)" \
	  timeout 600 klayout -zz -r flow/scripts/picture.py
flow-check: flow-check-part flow-check-top
flow-check-part: flow-part-place
	env CHECK_LEVEL=qru_part CHECK_BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl
flow-check-top: flow-top
	env CHECK_LEVEL=qru_top CHECK_BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl

# $(1) level, $(2) stage, $(3) files hashed, $(4) command
define flow_stage
$(BUILD)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).inputs
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	$(FLOW_RUN) LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) taskset -c $(FLOW_CPUS) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/$(2).time
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).done
endef

define flow_level
$(BUILD)/$(1)/rtl.list: $(FLOW_DESIGNS)/$(1).json FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(call rtl_files,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(eval $(call flow_stage,$(1),synth,$(BUILD)/$(1)/rtl.list $(call rtl_files,$(1)) \
  flow/scripts/synth.tcl flow/settings/common.tcl flow/settings/$(1)/synth.tcl,\
  env RTL_LIST=$(BUILD)/$(1)/rtl.list yosys -c flow/scripts/synth.tcl))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.done

$(eval $(call flow_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v $(2) $(call constraint_files,$(1)) \
  flow/scripts/floorplan.tcl flow/scripts/util.tcl flow/scripts/scan.tcl flow/scripts/macros_$(1).tcl \
  flow/scripts/pins_$(1).tcl flow/settings/common.tcl $(call early_settings,$(1)),\
  $(3) $(OPENROAD) flow/scripts/floorplan.tcl))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.done

$(eval $(call flow_stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(2) flow/scripts/pdn.tcl flow/scripts/pdn_$(1).tcl \
  flow/scripts/util.tcl flow/settings/common.tcl $(call early_settings,$(1)),\
  $(3) $(OPENROAD) flow/scripts/pdn.tcl))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.done

$(eval $(call flow_stage,$(1),place,$(BUILD)/$(1)/pdn.odb $(2) $(call constraint_files,$(1)) \
  flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/scan.tcl flow/scripts/chains_$(1).tcl \
  flow/scripts/util.tcl flow/settings/common.tcl $(call early_settings,$(1)) flow/settings/$(1)/route.tcl,\
  $(3) $(OPENROAD) flow/scripts/place.tcl))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.done
endef

# The top is placed, clocked and routed on views of the partition's routed
# database (implementation views, in qru_part_impl), so that it runs beside
# the partition's ECO; its ECO and final stages read the views of the
# partition's final database, which sign-off reads. The ECO leaves the
# partition's outline, pins and obstructions as routed, so both LEF
# abstracts must be equal, which the top's ECO stage checks first. On this
# machine the partition's ECO, final and abstract stages take about two
# hours (run R9), which the top no longer waits for.
IMPL_VIEW_SOURCE ?= $(if $(filter final,$(PART_VIEW_SOURCE)),route,$(PART_VIEW_SOURCE))
impl_build = $(BUILD)/qru_part_impl
impl_views = $(impl_build)/qru_part.lef $(foreach corner,$(VIEW_CORNERS),$(impl_build)/qru_part_$(corner).lib)
impl_run = env PART_BUILD=$(impl_build)

$(eval $(call flow_level,qru_part,,))
# the top's chains are balanced against the partition's, read from its placement
$(eval $(call flow_level,qru_top,$(impl_views) $(BUILD)/qru_part/place_metrics.tcl,$(impl_run)))
$(BUILD)/qru_part/place_metrics.tcl: $(BUILD)/qru_part/place.done

# the views come from the routed partition; CI takes them from placement
PART_VIEW_SOURCE ?= final
$(eval $(call flow_stage,qru_part,abstract,$(BUILD)/qru_part/$(PART_VIEW_SOURCE).odb $(call constraint_files,qru_part) \
  flow/scripts/abstract.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call early_settings,qru_part),\
  sh -c 'for corner in $(VIEW_CORNERS); do \
    ABSTRACT_SOURCE=$(PART_VIEW_SOURCE) CORNER=$$$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done'))
$(part_views): $(BUILD)/qru_part/abstract.done

# implementation views: the abstract stage on the partition's IMPL_VIEW_SOURCE
# database, written to qru_part_impl, which links that database and the
# placement figures that the top's scan chains read
$(impl_build)/abstract.inputs: $(BUILD)/qru_part/$(IMPL_VIEW_SOURCE).odb $(call constraint_files,qru_part) \
  flow/scripts/abstract.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call early_settings,qru_part) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qru_part_impl abstract: inputs changed"; fi

$(impl_build)/abstract.done: $(impl_build)/abstract.inputs $(BUILD)/qru_part/place_metrics.tcl
	@echo "qru_part_impl abstract"
	@ln -sfn ../qru_part/$(IMPL_VIEW_SOURCE).odb $(impl_build)/$(IMPL_VIEW_SOURCE).odb
	@ln -sfn ../qru_part/place_metrics.tcl $(impl_build)/place_metrics.tcl
	@rm -f $(impl_build)/abstract.log.new; start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_RUN) LEVEL=qru_part LEVEL_BUILD=$(impl_build) taskset -c $(FLOW_CPUS) \
	    env PART_BUILD=$(impl_build) ABSTRACT_SOURCE=$(IMPL_VIEW_SOURCE) CORNER=$$corner \
	    $(OPENROAD) flow/scripts/abstract.tcl >> $(impl_build)/abstract.log.new 2>&1 \
	    || { tail -20 $(impl_build)/abstract.log.new; exit 1; }; \
	done; \
	mv $(impl_build)/abstract.log.new $(impl_build)/abstract.log; \
	echo "qru_part_impl abstract: $$(( $$(date +%s) - start )) s" | tee $(impl_build)/abstract.time
	@touch $@
$(impl_views): $(impl_build)/abstract.done

# the top's ECO reads the final views into a database laid out on the
# implementation views: their abstracts must match
$(BUILD)/qru_top/views.match: $(impl_build)/qru_part.lef $(BUILD)/qru_part/qru_part.lef
	@cmp $^ || { echo "views: the partition's final LEF differs from the one the top was routed on"; exit 1; }
	@touch $@


.PHONY: clock-report-part
clock-report-part: $(BUILD)/qru_part/cts.done
	env CLOCK_DB=$(BUILD)/qru_part/cts.odb $(OPENROAD) scripts/clock_report.tcl

# The ECO stage repairs the routed database on extracted parasitics at
# sign-off's RC and routes the changed nets again; the final views come from
# its database. FINAL_SOURCE_<level>=route leaves it out, for a trial only.
# The partition's final database comes from its path round (ecopath,
# below); FINAL_SOURCE_qru_part=ecocap, ecolast or eco leaves the last
# rounds out.
FINAL_SOURCE_qru_part ?= ecopath
FINAL_SOURCE_qru_top ?= pinwire

# clock tree, global route, detailed route, ECO and GDS, both levels
define route_level
$(eval $(call flow_stage,$(1),cts,$(BUILD)/$(1)/place.odb $(5) $(call constraint_files,$(1)) \
  flow/scripts/cts.tcl flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call tree_settings,$(1)),\
  $(6) $(OPENROAD) flow/scripts/cts.tcl))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.done

$(eval $(call flow_stage,$(1),grt,$(BUILD)/$(1)/cts.odb $(5) $(call constraint_files,$(1)) \
  flow/scripts/grt.tcl flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,$(1)),\
  $(6) $(OPENROAD) flow/scripts/grt.tcl))
$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.done

$(eval $(call flow_stage,$(1),route,$(BUILD)/$(1)/grt.odb $(5) $(call constraint_files,$(1)) \
  flow/scripts/route.tcl flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,$(1)),\
  $(6) $(OPENROAD) flow/scripts/route.tcl))
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.done

# The ECO stage repairs the routed database; final reads FINAL_SOURCE_<level>.
$(eval $(call flow_stage,$(1),eco,$(BUILD)/$(1)/route.odb $(2) $(call constraint_files,$(1)) \
  flow/scripts/eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_estimate.tcl flow/scripts/extract.tcl flow/scripts/spef_opens.py flow/scripts/spef_ratio.py flow/scripts/spef_drop.py flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,$(1)) flow/settings/$(1)/eco.tcl,\
  $(OPENROAD) flow/scripts/eco.tcl))
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.done

$(eval $(call flow_stage,$(1),final,$(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb $(3) flow/scripts/final.tcl flow/scripts/gds.py \
  flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,$(1)),\
  sh -c 'FINAL_SOURCE=$(FINAL_SOURCE_$(1)) $(OPENROAD) flow/scripts/final.tcl && \
    env GDS_TOP=$(1) GDS_DEF=$(BUILD)/$(1)/final.def GDS_OUT=$(BUILD)/$(1)/final.gds \
      GDS_LEFS="$(PICTURE_LEFS) $(4)" GDS_CELLS="$(3) $(KIT_GDS)" klayout -zz -r flow/scripts/gds.py'))
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.done
endef

KIT_GDS = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# $(1) level, $(2) views of the ECO, $(3) cells merged into the GDS, $(4) their LEF,
# $(5) views of the tree and routes, $(6) what runs those stages' commands
$(eval $(call route_level,qru_part,,,,,))
$(eval $(call route_level,qru_top,$(part_views) $(BUILD)/qru_top/views.match,$(BUILD)/qru_part/final.gds,$(BUILD)/qru_part/qru_part.lef,$(impl_views),$(impl_run)))

# The partition's last ECO round: the scan flops that launch a path under
# the ECO's margin sized up, then one round of the ECO without setup passes
# (flow/scripts/eco_last.tcl)
$(eval $(call flow_stage,qru_part,ecolast,$(BUILD)/qru_part/eco.odb $(call constraint_files,qru_part) \
  flow/scripts/eco_last.tcl flow/scripts/eco_round.tcl flow/scripts/eco_estimate.tcl flow/scripts/extract.tcl flow/scripts/spef_opens.py flow/scripts/spef_ratio.py flow/scripts/spef_drop.py flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,qru_part) flow/settings/qru_part/eco.tcl flow/settings/qru_part/eco_last.tcl,\
  env ECO_SOURCE=eco ECO_STAGE=ecolast $(OPENROAD) flow/scripts/eco_last.tcl))
$(BUILD)/qru_part/ecolast.odb: $(BUILD)/qru_part/ecolast.done

# The partition's macro-output round: a buffer beside each bank output near
# its capacitance limit, then one round of the ECO without setup passes, and
# the electrical limits judged on each check's worst-pin report
# (flow/scripts/eco_cap.tcl, flow/scripts/limits_check.tcl)
$(eval $(call flow_stage,qru_part,ecocap,$(BUILD)/qru_part/ecolast.odb $(call constraint_files,qru_part) \
  flow/scripts/eco_cap.tcl flow/scripts/limits_check.tcl flow/scripts/eco_round.tcl flow/scripts/eco_estimate.tcl flow/scripts/extract.tcl flow/scripts/spef_opens.py flow/scripts/spef_ratio.py flow/scripts/spef_drop.py flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,qru_part) flow/settings/qru_part/eco.tcl flow/settings/qru_part/eco_cap.tcl,\
  env ECO_SOURCE=ecolast ECO_STAGE=ecocap $(OPENROAD) flow/scripts/eco_cap.tcl))
$(BUILD)/qru_part/ecocap.odb: $(BUILD)/qru_part/ecocap.done

# The partition's path round: on the setup paths under its margin, series of
# buffers that drive only the next one taken out and a buffer beside each
# weak gate that drives a long wire, then one round of the ECO
# (flow/scripts/eco_path.tcl)
$(eval $(call flow_stage,qru_part,ecopath,$(BUILD)/qru_part/ecocap.odb $(call constraint_files,qru_part) \
  flow/scripts/eco_path.tcl flow/scripts/limits_check.tcl flow/scripts/eco_round.tcl flow/scripts/eco_estimate.tcl flow/scripts/extract.tcl flow/scripts/spef_opens.py flow/scripts/spef_ratio.py flow/scripts/spef_drop.py flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,qru_part) flow/settings/qru_part/eco.tcl flow/settings/qru_part/eco_path.tcl,\
  env ECO_SOURCE=ecocap ECO_STAGE=ecopath $(OPENROAD) flow/scripts/eco_path.tcl))
$(BUILD)/qru_part/ecopath.odb: $(BUILD)/qru_part/ecopath.done

# The top's macro-input round: a buffer before each staging-bank input near
# its slew limit, then one round of the ECO without setup passes
# (flow/scripts/eco_inputs.tcl)
$(eval $(call flow_stage,qru_top,ecoinput,$(BUILD)/qru_top/eco.odb $(part_views) $(BUILD)/qru_top/views.match $(call constraint_files,qru_top) \
  flow/scripts/eco_inputs.tcl flow/scripts/limits_check.tcl flow/scripts/spef_unreached.py flow/scripts/eco_round.tcl flow/scripts/eco_estimate.tcl flow/scripts/extract.tcl flow/scripts/spef_opens.py flow/scripts/spef_ratio.py flow/scripts/spef_drop.py flow/scripts/corners.tcl flow/scripts/util.tcl flow/settings/common.tcl $(call route_settings,qru_top) flow/settings/qru_top/eco.tcl flow/settings/qru_top/eco_inputs.tcl,\
  env ECO_SOURCE=eco ECO_STAGE=ecoinput $(OPENROAD) flow/scripts/eco_inputs.tcl))
$(BUILD)/qru_top/ecoinput.odb: $(BUILD)/qru_top/ecoinput.done

# The top's trunk-rule wires into its partitions' pins, moved onto the pins
# (flow/scripts/pin_wires.tcl); FINAL_SOURCE_qru_top=ecoinput leaves it out.
$(eval $(call flow_stage,qru_top,pinwire,$(BUILD)/qru_top/ecoinput.odb $(part_views) \
  flow/scripts/pin_wires.tcl flow/scripts/pin_wires.py flow/scripts/util.tcl flow/settings/common.tcl,\
  sh -c 'PIN_WIRES_MODE=write PIN_WIRES_SOURCE=ecoinput $(OPENROAD) flow/scripts/pin_wires.tcl && \
    python3 flow/scripts/pin_wires.py $(BUILD)/qru_top/pin_wires_in.def $(BUILD)/qru_top/pin_wires_out.def \
      $(BUILD)/qru_top/pin_wires_pins.txt $(BUILD)/qru_top/pin_wires_moved.txt && \
    PIN_WIRES_MODE=read PIN_WIRES_SOURCE=ecoinput $(OPENROAD) flow/scripts/pin_wires.tcl'))
$(BUILD)/qru_top/pinwire.odb: $(BUILD)/qru_top/pinwire.done
