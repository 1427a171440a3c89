# Physical flow through placement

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
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LANE_MACRO_LIBS := $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
LANE_VIEWS := $(LANE_DIR)/lut_lane.lef $(LANE_DIR)/lut_lane_slow.lib $(LANE_DIR)/lut_lane_typ.lib \
  $(LANE_DIR)/lut_lane_fast.lib

FLOW_COMMON := flow/setup.tcl flow/tracks.tcl
LANE_SETTINGS := $(FLOW_COMMON) flow/lane/settings.tcl
TOP_SETTINGS := $(FLOW_COMMON) flow/top/settings.tcl
stage = flow/run_stage.sh $(1)/$(2).stamp $(1)/$(2).log

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-abstract
.PHONY: top-synth top-floorplan top-scan top-pdn top-place
.PHONY: flow-ci flow-check flow-clean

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
	@$(call stage,$(LANE_DIR),place) "$(LANE_DIR)/pdn.odb $(LANE_SETTINGS) flow/place.tcl flow/stitch.tcl flow/report_cells.tcl constraints/lane_func.sdc" \
	  "$(LANE_DIR)/place.odb $(LANE_DIR)/place.def" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/place.tcl)

lane-abstract: lane-place
	@for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(call stage,$(LANE_DIR),abstract_$$corner) "$(LANE_DIR)/place.odb $(LANE_SETTINGS) flow/abstract.tcl constraints/lane_func.sdc" \
	    "$(LANE_DIR)/lut_lane_$$corner.lib" $(call layout,lane,$(LANE_DIR),$(LANE_CPUS),flow/abstract.tcl) || exit 1; \
	done

# Top, with the placed lane's abstract
top-synth: lane-abstract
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
	@$(call stage,$(TOP_DIR),place) "$(TOP_DIR)/pdn.odb $(LANE_VIEWS) $(TOP_SETTINGS) flow/place.tcl flow/stitch.tcl flow/report_cells.tcl constraints/top_func.sdc" \
	  "$(TOP_DIR)/place.odb $(TOP_DIR)/place.def" $(call layout,top,$(TOP_DIR),$(TOP_CPUS),flow/place.tcl)

# Floorplan and scan targets of both placed levels
flow-check: lane-place top-place
	@status=0; \
	$(call layout,lane,$(LANE_DIR),$(LANE_CPUS),scripts/check_floorplan.tcl) || status=1; \
	$(call layout,top,$(TOP_DIR),$(TOP_CPUS),scripts/check_floorplan.tcl) || status=1; \
	exit $$status

# What CI runs through placement
flow-ci: lane-place top-place flow-check

flow-clean:
	rm -rf $(LANE_DIR)/* $(TOP_DIR)/*
