# Late kit ECO

ECO_KIT := build/kit_eco
LANE_ECO_DIR := build/lane_eco
TOP_ECO_DIR := build/top_eco
ECO_FAULTS_DIR := build/faults/eco

# The late kit's changes, from the specification
ECO_CAPACITANCE_FACTOR := 1.10
ECO_BANNED := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1
ECO_CHANGE_LIMIT_PCT := 4

# Frozen targets that the ECO starts from
# Cleared on the command line, they let the ECO run on the layouts in build/ as they are.
ECO_LANE_FROZEN ?= lane-final
ECO_TOP_FROZEN ?= top-final

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SOURCES := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_PLATFORM)/setRC.tcl \
  $(KIT_PLATFORM)/IHP_rcx_patterns.rules \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_CELLS)/lib/sg13g2_stdcell_$(corner).lib)
ECO_KIT_FILES := $(addprefix $(ECO_KIT)/,$(notdir $(KIT_SOURCES)))

derive_kit = $(PYTHON) flow/derive_kit.py --platform $(KIT_PLATFORM) --cells $(KIT_CELLS) --factor $(1) --ban $(2) --out $(3)
check_kit = $(PYTHON) scripts/check_derived_kit.py --platform $(KIT_PLATFORM) --cells $(KIT_CELLS) \
  --factor $(ECO_CAPACITANCE_FACTOR) --ban $(ECO_BANNED) --derived $(1)

ECO_SETTINGS := FLOW_VARIANT=flow/eco_settings.tcl ECO_KIT=$(ECO_KIT) LANE_ECO_DIR=$(LANE_ECO_DIR)
ECO_INPUTS := $(ECO_KIT_FILES) flow/eco_settings.tcl flow/eco.tcl flow/early_clock.tcl flow/eco_timing.tcl flow/extraction.tcl flow/report_cells.tcl
ECO_OUTPUTS = $(1)/final.odb $(1)/final.def $(1)/final.v $(foreach corner,$(CORNERS),$(1)/final_$(corner).spef)
LANE_ECO_VIEWS := $(LANE_ECO_DIR)/lut_lane.lef $(foreach corner,$(CORNERS),$(LANE_ECO_DIR)/lut_lane_$(corner).lib)

# List a level's cells, and count the ECO's changes against the frozen level
# $(call list_cells,DATABASE,LISTING,CPUS)
list_cells = env CELL_DATABASE=$(1) CELL_LISTING=$(2) $(call layout,,,$(3),scripts/list_cells.tcl)
count_changes = $(PYTHON) scripts/count_eco_changes.py --level $(1) --limit-pct $(ECO_CHANGE_LIMIT_PCT)

.PHONY: eco eco-kit eco-kit-check eco-kit-faults lane-eco lane-eco-views top-eco eco-checks eco-faults eco-replacement eco-kit-timing eco-ci
.PHONY: eco-signoff-lane eco-signoff-top

# Derived kit
eco-kit:
	@$(call stage,$(ECO_KIT),derive) "flow/derive_kit.py $(KIT_SOURCES)" "$(ECO_KIT_FILES)" \
	  $(call derive_kit,$(ECO_CAPACITANCE_FACTOR),$(ECO_BANNED),$(ECO_KIT))

eco-kit-check: eco-kit
	$(call check_kit,$(ECO_KIT))

# Plant a wrong factor and a banned cell left in, and see the kit check fail on each
eco-kit-faults:
	@status=0; \
	$(call derive_kit,1.05,$(ECO_BANNED),$(ECO_FAULTS_DIR)/kit_factor) >/dev/null || status=1; \
	$(call derive_kit,$(ECO_CAPACITANCE_FACTOR),$(filter-out sg13g2_buf_1,$(ECO_BANNED)),$(ECO_FAULTS_DIR)/kit_banned) >/dev/null || status=1; \
	for fault in kit_factor kit_banned; do \
	  echo "faults: kit check on $(ECO_FAULTS_DIR)/$$fault"; \
	  if $(call check_kit,$(ECO_FAULTS_DIR)/$$fault); then \
	    echo "faults: the kit check passed the planted $$fault" >&2; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "faults: the kit check failed on both planted faults"; fi; \
	exit $$status

# ECO of the lane on its frozen database, then its GDS
lane-eco: $(ECO_LANE_FROZEN) eco-kit
	@$(call stage,$(LANE_ECO_DIR),eco) "$(LANE_DIR)/final.odb $(LANE_SETTINGS) $(ECO_INPUTS) constraints/lane_func.sdc" \
	  "$(call ECO_OUTPUTS,$(LANE_ECO_DIR))" \
	  $(call layout,lane,$(LANE_ECO_DIR),$(LANE_CPUS),flow/eco.tcl,$(ECO_SETTINGS) FROZEN_DIR=$(LANE_DIR) $(REPAIR_CORNERS))
	@$(call stage,$(LANE_ECO_DIR),gds) "$(LANE_ECO_DIR)/final.odb $(LANE_SETTINGS) flow/eco_settings.tcl $(STREAM_SCRIPT)" \
	  "$(LANE_ECO_DIR)/final.gds" $(call layout,lane,$(LANE_ECO_DIR),$(LANE_CPUS),$(STREAM_SCRIPT),$(ECO_SETTINGS))

# Views of the ECO lane, one corner a session, on the derived kit
lane-eco-views: lane-eco
	@for corner in $(CORNERS); do \
	  $(call stage,$(LANE_ECO_DIR),views_$$corner) "$(LANE_ECO_DIR)/final.odb $(LANE_ECO_DIR)/final_$$corner.spef $(LANE_SETTINGS) $(ECO_KIT_FILES) flow/eco_settings.tcl flow/abstract.tcl flow/extraction.tcl flow/abstract_lef.py constraints/lane_func.sdc" \
	    "$(LANE_ECO_DIR)/lut_lane_$$corner.lib" \
	    $(call layout,lane,$(LANE_ECO_DIR),$(LANE_CPUS),flow/abstract.tcl,$(ECO_SETTINGS) VIEW_CORNER=$$corner) || exit 1; \
	done

# ECO of the top on its frozen database, with the ECO lane's views, then its GDS
top-eco: $(ECO_TOP_FROZEN) lane-eco-views
	@$(call stage,$(TOP_ECO_DIR),eco) "$(TOP_DIR)/final.odb $(LANE_ECO_VIEWS) $(TOP_SETTINGS) $(ECO_INPUTS) constraints/top_func.sdc" \
	  "$(call ECO_OUTPUTS,$(TOP_ECO_DIR))" \
	  $(call layout,top,$(TOP_ECO_DIR),$(TOP_CPUS),flow/eco.tcl,$(ECO_SETTINGS) FROZEN_DIR=$(TOP_DIR) $(REPAIR_CORNERS))
	@$(call stage,$(TOP_ECO_DIR),gds) "$(TOP_ECO_DIR)/final.odb $(LANE_ECO_DIR)/final.gds $(TOP_SETTINGS) flow/eco_settings.tcl $(STREAM_SCRIPT)" \
	  "$(TOP_ECO_DIR)/final.gds" $(call layout,top,$(TOP_ECO_DIR),$(TOP_CPUS),$(STREAM_SCRIPT),$(ECO_SETTINGS))

eco: eco-kit-check lane-eco-views top-eco eco-checks

# Own checks of both ECO levels: banned and hold cells, and the changes against the frozen level
# $(call eco_check,LEVEL,FROZEN_DIR,ECO_DIR)
eco_check = rm -f $(3)/frozen_cells.txt $(3)/cells.txt; \
  $(call layout,$(1),$(3),$(LANE_CPUS),scripts/check_cells.tcl,$(ECO_SETTINGS)) || status=1; \
  $(call list_cells,$(2)/final.odb,$(3)/frozen_cells.txt,$(LANE_CPUS)) || status=1; \
  $(call list_cells,$(3)/final.odb,$(3)/cells.txt,$(LANE_CPUS)) || status=1; \
  $(call count_changes,$(1)) $(3)/frozen_cells.txt $(3)/cells.txt || status=1

eco-checks: lane-eco top-eco
	@status=0; \
	$(call eco_check,lane,$(LANE_DIR),$(LANE_ECO_DIR)); \
	$(call eco_check,top,$(TOP_DIR),$(TOP_ECO_DIR)); \
	exit $$status

# Plant a banned cell in the ECO lane and an excess of changes, and see each check fail
eco-faults: eco-kit-faults lane-eco
	@mkdir -p $(ECO_FAULTS_DIR); status=0; \
	printf '%s\n' '# Planted fault' 'proc load_stage {name} {' '  global build' '  read_db $$build/$$name.odb' \
	  '  foreach inst [[ord::get_db_block] getInsts] {' '    if {[[$$inst getMaster] getName] eq "sg13g2_buf_2"} {' \
	  '      $$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]' \
	  '      puts "fault: [$$inst getName] is now an sg13g2_dlygate4sd3_1"' '      return' '    }' '  }' '}' \
	  > $(ECO_FAULTS_DIR)/banned_cell.tcl; \
	if $(call layout,lane,$(LANE_ECO_DIR),$(LANE_CPUS),scripts/check_cells.tcl,$(ECO_SETTINGS) CHECK_OVERRIDES=$(ECO_FAULTS_DIR)/banned_cell.tcl); then \
	  echo "faults: the cell check passed a planted banned cell" >&2; status=1; \
	fi; \
	$(call list_cells,$(LANE_DIR)/final.odb,$(ECO_FAULTS_DIR)/frozen_cells.txt,$(LANE_CPUS)) || status=1; \
	$(call list_cells,$(LANE_ECO_DIR)/final.odb,$(ECO_FAULTS_DIR)/cells.txt,$(LANE_CPUS)) || status=1; \
	$(call count_changes,lane) --plant $(ECO_FAULTS_DIR)/excess_cells.txt $(ECO_FAULTS_DIR)/frozen_cells.txt $(ECO_FAULTS_DIR)/cells.txt || status=1; \
	if $(call count_changes,lane) $(ECO_FAULTS_DIR)/frozen_cells.txt $(ECO_FAULTS_DIR)/excess_cells.txt; then \
	  echo "faults: the change count passed a planted excess" >&2; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "faults: every ECO check failed on its planted fault"; fi; \
	exit $$status

# Time the frozen layouts the ECO's way on the installed kit and on the derived one
# The top reads the frozen lane's views in both, so that only its own wires differ.
KIT_INSTALLED := build/kit_installed
KIT_TIMING_DIR := build/kit_timing

eco-kit-timing: $(ECO_TOP_FROZEN) eco-kit
	@mkdir -p $(KIT_INSTALLED); ln -sf $(abspath $(KIT_SOURCES)) $(KIT_INSTALLED)/
	@for kit in $(KIT_INSTALLED) $(ECO_KIT); do \
	  for level in lane top; do \
	    dir=$(KIT_TIMING_DIR)/$$level; mkdir -p $$dir; log=$$dir/$$(basename $$kit).log; \
	    echo "kit timing: frozen $$level on $$kit, log in $$log"; \
	    $(call layout,$$level,$$dir,$(LANE_CPUS),scripts/time_on_kit.tcl,FLOW_VARIANT=flow/eco_settings.tcl ECO_KIT=$$kit \
	      FROZEN_DIR=build/$$level LANE_ECO_DIR=$(LANE_DIR) $(REPAIR_CORNERS)) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep '^worst slack' $$log; \
	  done; \
	done

# Run the lane's ECO on a copy of its frozen layout with banned cells planted, and see each replaced
ECO_PLANTED := 6

eco-replacement: $(ECO_LANE_FROZEN) eco-kit
	@dir=$(ECO_FAULTS_DIR); rm -rf $$dir/frozen_banned $$dir/lane_replaced; mkdir -p $$dir/lane_replaced; \
	mkdir -p $$dir/frozen_banned; \
	$(call layout,lane,$$dir/frozen_banned,$(LANE_CPUS),scripts/plant_banned_cells.tcl,PLANT_SOURCE=$(LANE_DIR) PLANT_COUNT=$(ECO_PLANTED)) \
	  > $$dir/frozen_banned/plant.log 2>&1 || { tail -n 20 $$dir/frozen_banned/plant.log; exit 1; }; \
	grep '^plant:' $$dir/frozen_banned/plant.log; \
	echo "replacement: ECO of the planted lane, log in $$dir/lane_replaced/eco.log"; \
	if ! $(call layout,lane,$$dir/lane_replaced,$(LANE_CPUS),flow/eco.tcl,$(ECO_SETTINGS) FROZEN_DIR=$$dir/frozen_banned $(REPAIR_CORNERS)) \
	    > $$dir/lane_replaced/eco.log 2>&1; then \
	  tail -n 20 $$dir/lane_replaced/eco.log; echo "replacement: the ECO failed" >&2; exit 1; \
	fi; \
	grep '^eco: .* banned cells replaced' $$dir/lane_replaced/eco.log; \
	grep -q "^eco: $$((2 * $(ECO_PLANTED))) banned cells replaced" $$dir/lane_replaced/eco.log || \
	  { echo "replacement: not every planted cell was replaced" >&2; exit 1; }; \
	$(call layout,lane,$$dir/lane_replaced,$(LANE_CPUS),scripts/check_cells.tcl,$(ECO_SETTINGS))

# What CI runs of the ECO: the derived kit, its check and faults, both ECO stages and their checks
eco-ci: eco-kit-check eco-kit-faults eco eco-faults eco-replacement eco-kit-timing

# Timing, electrical, frozen, limits and routing groups of each ECO level, one at a time
ECO_SIGNOFF_CHECKS ?= timing
eco-signoff-lane: lane-eco-views
	@mkdir -p build/signoff
	taskset -c $(LANE_CPUS) $(SIGNOFF) run signoff/lane_eco.toml --only $(ECO_SIGNOFF_CHECKS) --out build/signoff/lane_eco.$(subst $(comma),_,$(ECO_SIGNOFF_CHECKS)) -j $(JOBS)

eco-signoff-top: top-eco
	@mkdir -p build/signoff
	taskset -c $(TOP_CPUS) $(SIGNOFF) run signoff/top_eco.toml --only $(ECO_SIGNOFF_CHECKS) --out build/signoff/top_eco.$(subst $(comma),_,$(ECO_SIGNOFF_CHECKS)) -j $(JOBS)

comma := ,
