# Physical flow

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Threads: two runs side by side at most, four cores each
FLOW_THREADS ?= 4
LANE_CPUS ?= 0-3
TOP_CPUS ?= 4-7

LANE_RTL ?= $(sort $(wildcard rtl/lane/*.v rtl/common/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v rtl/common/*.v))
LANE_DIR := build/lane
TOP_DIR := build/top
VIEWS_DIR := build/views
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LANE_MACRO_LIBS := $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
CORNERS := slow typ fast
LANE_VIEWS := $(LANE_DIR)/lut_lane.lef $(foreach corner,$(CORNERS),$(LANE_DIR)/lut_lane_$(corner).lib)

FLOW_COMMON := flow/setup.tcl flow/tracks.tcl $(FLOW_HOOKS)
LANE_SETTINGS := $(FLOW_COMMON) flow/lane/settings.tcl
TOP_SETTINGS := $(FLOW_COMMON) flow/top/settings.tcl
CTS_SCRIPTS := flow/cts.tcl flow/early_clock.tcl flow/report_cells.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/report_cells.tcl
FINAL_SCRIPTS := flow/final.tcl flow/early_clock.tcl flow/extraction.tcl flow/report_cells.tcl $(STREAM_SCRIPT)

# Repair behind the clock tree sees both the slow and the fast corner
REPAIR_CORNERS := STAGE_CORNERS="slow fast"

stage = flow/run_stage.sh $(1)/$(2).stamp $(1)/$(2).log

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-cts lane-route lane-final lane-views lane-units lane-growth
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-route top-final top-views
.PHONY: lane-abstract flow-check flow-own-checks own-checks own-checks-faults pin-contact pictures flow-early flow-slack flow-ci flow-clean
.PHONY: eco-own-checks pin-contact-eco

# Lane
lane-synth:
	@test -n "$(LANE_RTL)" || { echo "lane-synth: no lane RTL" >&2; exit 1; }
	@$(call stage,$(LANE_DIR),synth) "$(LANE_RTL) $(SYNTH_SCRIPT) constraints/lane_func.sdc" "$(LANE_DIR)/synth.v" \
	  $(call synthesize,$(LANE_DIR),lut_lane,$(LANE_RTL),constraints/lane_func.sdc,$(LANE_MACRO_LIBS),,$(LANE_CPUS))

lane-floorplan: lane-synth
	@$(call stage,$(LANE_DIR),floorplan) "$(LANE_DIR)/synth.v $(LANE_SETTINGS) flow/floorplan.tcl flow/lane/floorplan.tcl constraints/lane_func.sdc" \
	  "$(LANE_DIR)/floorplan.odb" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/floorplan.tcl)

lane-scan: lane-floorplan
	@$(call stage,$(LANE_DIR),scan) "$(LANE_DIR)/floorplan.odb $(LANE_SETTINGS) flow/scan.tcl" \
	  "$(LANE_DIR)/scan.odb" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/scan.tcl)

lane-pdn: lane-scan
	@$(call stage,$(LANE_DIR),pdn) "$(LANE_DIR)/scan.odb $(LANE_SETTINGS) flow/pdn.tcl flow/lane/grid.tcl" \
	  "$(LANE_DIR)/pdn.odb" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/pdn.tcl)

lane-place: lane-pdn
	@$(call stage,$(LANE_DIR),place) "$(LANE_DIR)/pdn.odb $(LANE_SETTINGS) flow/place.tcl flow/stitch.tcl flow/early_clock.tcl flow/report_cells.tcl constraints/lane_func.sdc" \
	  "$(LANE_DIR)/place.odb $(LANE_DIR)/place.def" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/place.tcl)

lane-cts: lane-place
	@$(call stage,$(LANE_DIR),cts) "$(LANE_DIR)/place.odb $(LANE_SETTINGS) $(CTS_SCRIPTS) constraints/lane_func.sdc" \
	  "$(LANE_DIR)/cts.odb" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/cts.tcl,$(REPAIR_CORNERS))

lane-route: lane-cts
	@$(call stage,$(LANE_DIR),route) "$(LANE_DIR)/cts.odb $(LANE_SETTINGS) $(ROUTE_SCRIPTS) constraints/lane_func.sdc" \
	  "$(LANE_DIR)/route.odb" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/route.tcl,$(REPAIR_CORNERS))

lane-final: lane-route
	@$(call stage,$(LANE_DIR),final) "$(LANE_DIR)/route.odb $(LANE_SETTINGS) $(FINAL_SCRIPTS) constraints/lane_func.sdc" \
	  "$(LANE_DIR)/final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(foreach corner,$(CORNERS),$(LANE_DIR)/final_$(corner).spef)" \
	  $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/final.tcl,$(REPAIR_CORNERS))
	@$(call stage,$(LANE_DIR),gds) "$(LANE_DIR)/final.odb $(LANE_SETTINGS) $(STREAM_SCRIPT)" \
	  "$(LANE_DIR)/final.gds" $(call stream,lane,$(LANE_DIR),$(LANE_CPUS))

# Views of the routed lane, one corner a session
lane-views: lane-final
	@for corner in $(CORNERS); do \
	  $(call stage,$(LANE_DIR),views_$$corner) "$(LANE_DIR)/final.odb $(LANE_DIR)/final_$$corner.spef $(LANE_SETTINGS) flow/abstract.tcl flow/extraction.tcl flow/abstract_lef.py constraints/lane_func.sdc" \
	    "$(LANE_DIR)/lut_lane_$$corner.lib" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/abstract.tcl,VIEW_CORNER=$$corner) || exit 1; \
	done

lane-abstract: lane-views

# Lane area by unit, from a build with its units kept, against the flat build
# The units without registers are named, since they would be merged into their neighbours.
UNITS_DIR := build/lane_units
LANE_UNITS := lut_index lut_bank_address lut_corner_steer
AREA_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

lane-units: lane-synth
	@$(call stage,$(UNITS_DIR),synth) "$(LANE_RTL) $(SYNTH_SCRIPT) constraints/lane_func.sdc" "$(UNITS_DIR)/synth.v" \
	  env KEEP_UNITS="$(LANE_UNITS)" $(call synthesize,$(UNITS_DIR),lut_lane,$(LANE_RTL),constraints/lane_func.sdc,$(LANE_MACRO_LIBS),,$(LANE_CPUS))
	@$(PYTHON) scripts/area_tables.py units --units $(UNITS_DIR)/synth.v --flat $(LANE_DIR)/synth.v --lef $(AREA_LEFS)

# Lane area added from synthesis to routing
lane-growth: lane-final
	@$(PYTHON) scripts/area_tables.py growth --synth $(LANE_DIR)/synth.v --routed $(LANE_DIR)/final.def --lef $(AREA_LEFS)

# Top, with the routed lane's views
top-synth: lane-views
	@test -n "$(TOP_RTL)" || { echo "top-synth: no top RTL" >&2; exit 1; }
	@$(call stage,$(TOP_DIR),synth) "$(TOP_RTL) $(LANE_RTL) $(SYNTH_SCRIPT) constraints/top_func.sdc $(LANE_DIR)/lut_lane_slow.lib" "$(TOP_DIR)/synth.v" \
	  $(call synthesize,$(TOP_DIR),lut_top,$(TOP_RTL) $(LANE_RTL),constraints/top_func.sdc,$(LANE_DIR)/lut_lane_slow.lib,lut_lane,$(TOP_CPUS))

top-floorplan: top-synth
	@$(call stage,$(TOP_DIR),floorplan) "$(TOP_DIR)/synth.v $(LANE_VIEWS) $(TOP_SETTINGS) flow/floorplan.tcl flow/top/floorplan.tcl constraints/top_func.sdc" \
	  "$(TOP_DIR)/floorplan.odb" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/floorplan.tcl)

top-scan: top-floorplan
	@$(call stage,$(TOP_DIR),scan) "$(TOP_DIR)/floorplan.odb $(LANE_VIEWS) $(TOP_SETTINGS) flow/scan.tcl" \
	  "$(TOP_DIR)/scan.odb" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/scan.tcl)

top-pdn: top-scan
	@$(call stage,$(TOP_DIR),pdn) "$(TOP_DIR)/scan.odb $(LANE_VIEWS) $(TOP_SETTINGS) flow/pdn.tcl flow/top/grid.tcl" \
	  "$(TOP_DIR)/pdn.odb" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/pdn.tcl)

top-place: top-pdn
	@$(call stage,$(TOP_DIR),place) "$(TOP_DIR)/pdn.odb $(LANE_VIEWS) $(TOP_SETTINGS) flow/place.tcl flow/stitch.tcl flow/early_clock.tcl flow/report_cells.tcl constraints/top_func.sdc" \
	  "$(TOP_DIR)/place.odb $(TOP_DIR)/place.def" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/place.tcl)

top-cts: top-place
	@$(call stage,$(TOP_DIR),cts) "$(TOP_DIR)/place.odb $(LANE_VIEWS) $(TOP_SETTINGS) $(CTS_SCRIPTS) constraints/top_func.sdc" \
	  "$(TOP_DIR)/cts.odb" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/cts.tcl,$(REPAIR_CORNERS))

top-route: top-cts
	@$(call stage,$(TOP_DIR),route) "$(TOP_DIR)/cts.odb $(LANE_VIEWS) $(TOP_SETTINGS) $(ROUTE_SCRIPTS) constraints/top_func.sdc" \
	  "$(TOP_DIR)/route.odb" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/route.tcl,$(REPAIR_CORNERS))

top-final: top-route lane-final
	@$(call stage,$(TOP_DIR),final) "$(TOP_DIR)/route.odb $(LANE_VIEWS) $(TOP_SETTINGS) $(FINAL_SCRIPTS) constraints/top_func.sdc" \
	  "$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(foreach corner,$(CORNERS),$(TOP_DIR)/final_$(corner).spef)" \
	  $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/final.tcl,$(REPAIR_CORNERS))
	@$(call stage,$(TOP_DIR),gds) "$(TOP_DIR)/final.odb $(LANE_DIR)/final.gds $(TOP_SETTINGS) $(STREAM_SCRIPT)" \
	  "$(TOP_DIR)/final.gds" $(call stream,top,$(TOP_DIR),$(TOP_CPUS))

# Views of the routed top, one corner a session
TOP_VIEWS := $(TOP_DIR)/lut_top.lef $(foreach corner,$(CORNERS),$(TOP_DIR)/lut_top_$(corner).lib)

top-views: top-final
	@for corner in $(CORNERS); do \
	  $(call stage,$(TOP_DIR),views_$$corner) "$(TOP_DIR)/final.odb $(TOP_DIR)/final_$$corner.spef $(LANE_VIEWS) $(TOP_SETTINGS) flow/abstract.tcl flow/extraction.tcl flow/abstract_lef.py constraints/top_func.sdc" \
	    "$(TOP_DIR)/lut_top_$$corner.lib" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/abstract.tcl,VIEW_CORNER=$$corner) || exit 1; \
	done

# Floorplan and scan check of both placed levels
flow-check: lane-place top-place
	@status=0; \
	$(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_floorplan.tcl) || status=1; \
	$(call layout,top,$(TOP_DIR),$(TOP_CPUS),scripts/check_floorplan.tcl) || status=1; \
	exit $$status

# Own checks of both routed levels: cells, utilization, scan enable, clock trees, TopMetal2
flow-own-checks: lane-final top-final
	@status=0; \
	for level in lane top; do \
	  $(call layout,$$level,build/$$level,$(LANE_CPUS),scripts/check_cells.tcl) || status=1; \
	  $(call layout,$$level,build/$$level,$(LANE_CPUS),scripts/check_clock.tcl) || status=1; \
	  for mode in func shift; do \
	    $(call layout,$$level,build/$$level,$(LANE_CPUS),scripts/check_clock_slew.tcl,CHECK_MODE=$$mode STAGE_CORNERS="$(CORNERS)") || status=1; \
	  done; \
	done; \
	$(PYTHON) scripts/check_topmetal2.py lane $(LANE_DIR)/final.gds top $(TOP_DIR)/final.gds || status=1; \
	exit $$status

# Every own check, with supply electromigration from the currents of each level's whole sign-off
own-checks: flow-own-checks
	$(PYTHON) scripts/check_em.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  lane $(LANE_DIR)/final.def build/signoff/lane.full top $(TOP_DIR)/final.def build/signoff/top.full

# The same own checks of both ECO levels on the derived kit
# Cells, hold share and changes are counted by eco-checks.
eco-own-checks: lane-eco top-eco
	@status=0; \
	for level in lane top; do \
	  $(call layout,$$level,build/$${level}_eco,$(LANE_CPUS),scripts/check_clock.tcl,$(ECO_SETTINGS)) || status=1; \
	  for mode in func shift; do \
	    $(call layout,$$level,build/$${level}_eco,$(LANE_CPUS),scripts/check_clock_slew.tcl,$(ECO_SETTINGS) CHECK_MODE=$$mode STAGE_CORNERS="$(CORNERS)") || status=1; \
	  done; \
	done; \
	$(PYTHON) scripts/check_topmetal2.py lane $(LANE_ECO_DIR)/final.gds top $(TOP_ECO_DIR)/final.gds || status=1; \
	$(PYTHON) scripts/check_em.py $(ECO_KIT)/sg13g2_tech.lef \
	  lane $(LANE_ECO_DIR)/final.def build/signoff/lane_eco.full top $(TOP_ECO_DIR)/final.def build/signoff/top_eco.full || status=1; \
	exit $$status

# Contact of the top's metal with every connected lane pin
# Sign-off's LVS and routing checks passed run 7, whose top left eleven lane pins without metal. The
# check also takes the top's metal off one connected pin and fails unless it then finds that pin open.
pin-contact: top-final
	$(PYTHON) scripts/check_pin_contact.py $(TOP_DIR)/final.gds $(TOP_DIR)/final.def lut_top lut_lane

pin-contact-eco: top-eco
	$(PYTHON) scripts/check_pin_contact.py $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/final.def lut_top lut_lane

# Plant a fault for each new own check and see the check fail on it
FAULTS_DIR := build/faults

own-checks-faults: lane-final reset-check
	$(PYTHON) scripts/plant_faults.py $(FAULTS_DIR) constraints/lane_func.sdc build/signoff/lane.full \
	  $(LANE_DIR)/final.v $(CHECKS_DIR)/reset
	@status=0; \
	if $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_clock_slew.tcl,CHECK_SDC=$(FAULTS_DIR)/tight_slew.sdc STAGE_CORNERS="$(CORNERS)"); then \
	  echo "faults: the clock slew check passed a planted fault" >&2; status=1; \
	fi; \
	if $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_cells.tcl,CHECK_OVERRIDES=$(FAULTS_DIR)/cells.tcl); then \
	  echo "faults: the cell check passed a planted fault" >&2; status=1; \
	fi; \
	if $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_clock.tcl,CHECK_OVERRIDES=$(FAULTS_DIR)/clock.tcl); then \
	  echo "faults: the clock check passed a planted fault" >&2; status=1; \
	fi; \
	if $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_floorplan.tcl,CHECK_OVERRIDES=$(FAULTS_DIR)/floorplan.tcl); then \
	  echo "faults: the floorplan check passed a planted fault" >&2; status=1; \
	fi; \
	if $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_floorplan.tcl,CHECK_OVERRIDES=$(FAULTS_DIR)/scan_order.tcl); then \
	  echo "faults: the floorplan check passed a planted scan order fault" >&2; status=1; \
	fi; \
	if $(PYTHON) scripts/check_topmetal2.py fault $(FAULTS_DIR)/topmetal2.gds; then \
	  echo "faults: the TopMetal2 check passed a planted fault" >&2; status=1; \
	fi; \
	if $(PYTHON) scripts/check_em.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef lane $(LANE_DIR)/final.def $(FAULTS_DIR)/em; then \
	  echo "faults: the electromigration check passed a planted fault" >&2; status=1; \
	fi; \
	if ($(call flush,lane,,$(FAULTS_DIR)/lane_scan.v,$(FAULTS_DIR)/scan)); then \
	  echo "faults: the scan flush passed a planted fault" >&2; status=1; \
	fi; \
	if $(PYTHON) scripts/reset_check.py judge --out $(FAULTS_DIR)/reset --log $(FAULTS_DIR)/reset/simulation.log \
	  --vcd $(FAULTS_DIR)/reset/reset_check.vcd --status 0; then \
	  echo "faults: the reset check passed a planted fault" >&2; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "faults: every check failed on its planted fault"; fi; \
	exit $$status

# Pictures of both routed levels
PICTURES_DIR := build/pictures
PICTURE_WIDTH := 800

pictures: lane-final top-final
	@for level in lane top; do \
	  env LEVEL=$$level LEVEL_DIR=build/$$level PICTURE=$(PICTURES_DIR)/$${level}_layout.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen taskset -c $(LANE_CPUS) openroad -no_init -exit scripts/picture.tcl || exit 1; \
	done

# Constraints of both placed levels against their limits
flow-early: lane-place top-place
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/lane.toml --early $(LANE_DIR)/place.def --out build/signoff/lane.early
	$(SIGNOFF) run signoff/top.toml --early $(TOP_DIR)/place.def --out build/signoff/top.early

# Slack, limits, macros, supplies and routing of both routed levels, one run at a time
FLOW_SIGNOFF_CHECKS := slack,electrical,constrained,sdc,macros,grid,routing

flow-slack: lane-final top-final
	$(SIGNOFF) run signoff/lane.toml --only $(FLOW_SIGNOFF_CHECKS) --out build/signoff/lane.flow
	$(SIGNOFF) run signoff/top.toml --only $(FLOW_SIGNOFF_CHECKS) --out build/signoff/top.flow

# What CI runs: both levels at full size through detailed routing, then the checks
flow-ci: flow-check flow-own-checks flow-early flow-slack

flow-clean:
	rm -rf $(LANE_DIR)/* $(TOP_DIR)/* $(VIEWS_DIR)
