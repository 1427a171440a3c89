# Hand-off views of the frozen and ECO layouts

# Routed layouts and the derived kit of the ECO
FROZEN_LANE ?= build/lane
FROZEN_TOP ?= build/top
ECO_LANE ?= build/lane_eco
ECO_TOP ?= build/top_eco
ECO_KIT ?= build/kit_eco
VIEWS_CPUS ?= $(LANE_CPUS)

VIEW_VERSIONS := frozen eco
VIEW_LEVELS := lane top
VIEW_MODES := func shift
VIEW_WORK := $(VIEWS_DIR)/work

# Layout, lane views and kit of each version and level
layout_frozen_lane := $(FROZEN_LANE)
layout_frozen_top := $(FROZEN_TOP)
layout_eco_lane := $(ECO_LANE)
layout_eco_top := $(ECO_TOP)
lanes_frozen := $(FROZEN_LANE)
lanes_eco := $(ECO_LANE)
kit_frozen :=
kit_eco := $(ECO_KIT)
design_lane := lut_lane
design_top := lut_top
title_frozen := frozen
title_eco := ECO development

kit_files = $(if $(kit_$(1)),$(addprefix $(kit_$(1))/,sg13g2_tech.lef sg13g2_stdcell.lef IHP_rcx_patterns.rules \
  sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell_fast_1p32V_m40C.lib))
lane_files = $(if $(filter top,$(2)),$(lanes_$(1))/lut_lane.lef $(foreach corner,$(CORNERS),$(lanes_$(1))/lut_lane_$(corner).lib))
handoff = $(call layout,$(2),$(layout_$(1)_$(2)),$(VIEWS_CPUS),flow/handoff.tcl,$(if $(kit_$(1)),KIT_DIR=$(kit_$(1))) \
  LANE_VIEWS=$(lanes_$(1)) WORK_DIR=$(VIEW_WORK)/$(1)_$(2) $(3))

VIEW_FILES :=
VIEW_SLACKS :=

# Rules of one version and level
# $(call view_rules,VERSION,LEVEL)
define view_rules
$(1)_$(2)_work := $(VIEW_WORK)/$(1)_$(2)
$(1)_$(2)_name := $(VIEWS_DIR)/$(1)/$(2)/$(design_$(2))
$(1)_$(2)_inputs := $(layout_$(1)_$(2))/final.odb $(call kit_files,$(1)) $(call lane_files,$(1),$(2)) flow/handoff.tcl flow/extraction.tcl flow/$(2)/settings.tcl

VIEW_FILES += $$($(1)_$(2)_name).gds $$($(1)_$(2)_name).v $$($(1)_$(2)_name).lef $$($(1)_$(2)_name)_pins.csv \
  $(foreach corner,$(CORNERS),$$($(1)_$(2)_name)_$(corner).lib $$($(1)_$(2)_name)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$$($(1)_$(2)_name)_$(mode).sdc \
    $(foreach corner,$(CORNERS),$$($(1)_$(2)_name)_$(mode)_$(corner).sdc))

# Copy the layout and netlist
$$($(1)_$(2)_name).gds: $(layout_$(1)_$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_$(2)_name).v: $(layout_$(1)_$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# List the pins along each edge
$$($(1)_$(2)_name)_pins.csv: $(layout_$(1)_$(2))/final.odb flow/pin_order.tcl $(call kit_files,$(1))
	@mkdir -p $$(@D)
	$(call layout,$(2),$(layout_$(1)_$(2)),$(VIEWS_CPUS),flow/pin_order.tcl,$(if $(kit_$(1)),KIT_DIR=$(kit_$(1))) PINS_FILE=$$@)

# Take each corner's SPEF as the final stage or the ECO wrote it
$(foreach corner,$(CORNERS),
$$($(1)_$(2)_name)_$(corner).spef: $(layout_$(1)_$(2))/final_$(corner).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

# Take the lane's views as its views stage wrote them, and write the top's in the same way
ifeq ($(2),lane)
$$($(1)_$(2)_name).lef: $(lanes_$(1))/lut_lane.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(CORNERS),
$$($(1)_$(2)_name)_$(corner).lib: $(lanes_$(1))/lut_lane_$(corner).lib
	@mkdir -p $$(@D)
	cp $$< $$@
)
else
$(foreach corner,$(CORNERS),
$$($(1)_$(2)_work)/$(design_$(2))_$(corner).lib: $$($(1)_$(2)_inputs) $$($(1)_$(2)_name)_$(corner).spef constraints/$(2)_func.sdc
	@mkdir -p $$(@D)
	$(call handoff,$(1),$(2),VIEW_STEP=abstract VIEW_CORNER=$(corner) VIEW_SPEF=$$($(1)_$(2)_name)_$(corner).spef) \
	  > $$($(1)_$(2)_work)/abstract_$(corner).log 2>&1 || { tail -n 20 $$($(1)_$(2)_work)/abstract_$(corner).log; exit 1; }

$$($(1)_$(2)_name)_$(corner).lib: $$($(1)_$(2)_work)/$(design_$(2))_$(corner).lib
	@mkdir -p $$(@D)
	cp $$< $$@
)
$$($(1)_$(2)_work)/$(design_$(2)).lef: $$($(1)_$(2)_work)/$(design_$(2))_slow.lib

$$($(1)_$(2)_name).lef: $$($(1)_$(2)_work)/$(design_$(2)).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endif

# Time each mode with the flow's SDC at every corner, and write down the references
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),
$$($(1)_$(2)_work)/$(mode)_$(corner).refs: $$($(1)_$(2)_inputs) $$($(1)_$(2)_name)_$(corner).spef constraints/$(2)_$(mode).sdc
	@mkdir -p $$(@D)
	$(call handoff,$(1),$(2),VIEW_STEP=timing VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=constraints/$(2)_$(mode).sdc \
	  VIEW_SPEF=$$($(1)_$(2)_name)_$(corner).spef SLACK_FILE=$$($(1)_$(2)_work)/$(mode)_$(corner).slack REFERENCE_FILE=$$@) \
	  > $$($(1)_$(2)_work)/$(mode)_$(corner).log 2>&1 || { tail -n 20 $$($(1)_$(2)_work)/$(mode)_$(corner).log; exit 1; }
))

# Write each mode's hand-off SDC, with setup delays from the slow corner and hold delays from the fast one
$(foreach mode,$(VIEW_MODES),
$$($(1)_$(2)_name)_$(mode).sdc: $$($(1)_$(2)_work)/$(mode)_slow.refs $$($(1)_$(2)_work)/$(mode)_fast.refs flow/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/handoff_sdc.py --sdc constraints/$(2)_$(mode).sdc --setup $$($(1)_$(2)_work)/$(mode)_slow.refs \
	  --hold $$($(1)_$(2)_work)/$(mode)_fast.refs --out $$@ \
	  --source "the $(title_$(1)) $(2) ($(layout_$(1)_$(2))/final.odb with its SPEF), the -max delays at the slow corner and the -min delays at the fast corner"
)

# Write each mode's hand-off SDC of one corner, with both delays from that corner
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),
$$($(1)_$(2)_name)_$(mode)_$(corner).sdc: $$($(1)_$(2)_work)/$(mode)_$(corner).refs flow/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/handoff_sdc.py --sdc constraints/$(2)_$(mode).sdc --setup $$< --hold $$< --out $$@ \
	  --source "the $(title_$(1)) $(2) ($(layout_$(1)_$(2))/final.odb with its SPEF) at the $(corner) corner"
))

# Time each hand-off SDC again on the same layout
# The mode's file is judged on setup at the slow corner and hold at the fast one, a corner's file on both
# at its own corner.
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,
VIEW_SLACKS += $(1)_$(2)_$(mode):$(corner):$(if $(filter slow,$(corner)),setup,hold):$$($(1)_$(2)_work)/$(mode)_$(corner).slack:$$($(1)_$(2)_work)/$(mode)_$(corner)_handoff.slack

$$($(1)_$(2)_work)/$(mode)_$(corner)_handoff.slack: $$($(1)_$(2)_name)_$(mode).sdc $$($(1)_$(2)_work)/$(mode)_$(corner).refs
	$(call handoff,$(1),$(2),VIEW_STEP=timing VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=$$< \
	  VIEW_SPEF=$$($(1)_$(2)_name)_$(corner).spef SLACK_FILE=$$@) \
	  > $$($(1)_$(2)_work)/$(mode)_$(corner)_handoff.log 2>&1 || { tail -n 20 $$($(1)_$(2)_work)/$(mode)_$(corner)_handoff.log; exit 1; }
))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),
VIEW_SLACKS += $(1)_$(2)_$(mode)_$(corner):$(corner):both:$$($(1)_$(2)_work)/$(mode)_$(corner).slack:$$($(1)_$(2)_work)/$(mode)_$(corner)_own.slack

$$($(1)_$(2)_work)/$(mode)_$(corner)_own.slack: $$($(1)_$(2)_name)_$(mode)_$(corner).sdc $$($(1)_$(2)_work)/$(mode)_$(corner).refs
	$(call handoff,$(1),$(2),VIEW_STEP=timing VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=$$< \
	  VIEW_SPEF=$$($(1)_$(2)_name)_$(corner).spef SLACK_FILE=$$@) \
	  > $$($(1)_$(2)_work)/$(mode)_$(corner)_own.log 2>&1 || { tail -n 20 $$($(1)_$(2)_work)/$(mode)_$(corner)_own.log; exit 1; }
))
endef

$(foreach version,$(VIEW_VERSIONS),$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(version),$(level)))))

.PHONY: views views-files views-slack views-check views-faults

views-files: $(VIEW_FILES)

# Compare the hand-off SDCs' slack with the flow's SDCs'
views-slack: $(VIEW_FILES) $(foreach session,$(VIEW_SLACKS),$(lastword $(subst :, ,$(session))))
	$(PYTHON) flow/compare_slack.py --out $(VIEWS_DIR)/slack.txt $(VIEW_SLACKS)

views-check: $(VIEW_FILES)
	$(PYTHON) flow/check_views.py $(VIEWS_DIR)

# Plant bad SDCs, an empty view and a missing one, and see the check fail on each
VIEW_FAULTS := $(VIEWS_DIR)/faults

views-faults: $(VIEW_FILES)
	@status=0; \
	for fault in sdc_source sdc_helper sdc_variable empty missing; do \
	  rm -rf $(VIEW_FAULTS)/$$fault; mkdir -p $(VIEW_FAULTS)/$$fault/frozen; \
	  cp -rs $(abspath $(VIEWS_DIR)/frozen/lane $(VIEWS_DIR)/frozen/top) $(VIEW_FAULTS)/$$fault/frozen/ || exit 1; \
	done; \
	sed -i '/^set_load/a source /opt/signoff/sdc.tcl' $(VIEW_FAULTS)/sdc_source/frozen/lane/lut_lane_func.sdc; \
	sed -i '0,/^set_output_delay -clock clk_pix -max \S*/s//set_output_delay {*}[at_mean_arrival clk_pix] -max 20.0/' \
	  $(VIEW_FAULTS)/sdc_helper/frozen/top/lut_top_shift.sdc; \
	sed -i '0,/^set_input_delay -clock clk_pix -min \S*/s//set_input_delay -clock clk_pix -min $$hold_budget/' \
	  $(VIEW_FAULTS)/sdc_variable/frozen/lane/lut_lane_shift_typ.sdc; \
	rm $(VIEW_FAULTS)/empty/frozen/top/lut_top_typ.lib; : > $(VIEW_FAULTS)/empty/frozen/top/lut_top_typ.lib; \
	rm $(VIEW_FAULTS)/missing/frozen/lane/lut_lane.v; \
	grep -q '^source' $(VIEW_FAULTS)/sdc_source/frozen/lane/lut_lane_func.sdc || { echo "views-faults: no source line planted" >&2; exit 1; }; \
	grep -q at_mean_arrival $(VIEW_FAULTS)/sdc_helper/frozen/top/lut_top_shift.sdc || { echo "views-faults: no helper call planted" >&2; exit 1; }; \
	grep -q 'hold_budget' $(VIEW_FAULTS)/sdc_variable/frozen/lane/lut_lane_shift_typ.sdc || { echo "views-faults: no variable delay planted" >&2; exit 1; }; \
	for fault in sdc_source sdc_helper sdc_variable empty missing; do \
	  echo "views-faults: planted $$fault"; \
	  if $(PYTHON) flow/check_views.py $(VIEW_FAULTS)/$$fault --versions frozen; then \
	    echo "views-faults: the view check passed the planted $$fault fault" >&2; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-faults: the view check failed on every planted fault"; fi; \
	exit $$status

views: views-files views-check views-faults views-slack
	@echo "views: written to $(VIEWS_DIR)/frozen and $(VIEWS_DIR)/eco"
