# Scan flush, reset check and flat timing

CHECKS_DIR := build/checks
CHECKS_ECO_DIR := build/checks_eco
CHECK_CPUS ?= 8-10
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 900
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog

.PHONY: scan-flush scan-flush-lane scan-flush-top reset-check flat-timing scan-flush-eco flat-timing-eco

# Flush every chain of one routed level
# $(call flush,LEVEL,OPTIONS,NETLIST,FOLDER)
flush = dir=$(if $(4),$(4),$(CHECKS_DIR)/scan/$(1)); rm -rf $$dir; \
  $(PYTHON) scripts/scan_flush.py prepare --netlist $(if $(3),$(3),build/$(1)/final.v) --liberty $(CELL_LIBERTY) $(2) --out $$dir || exit 1; \
  timeout $(CHECK_TIMEOUT) $(call simulate,$$dir/files.f,scan_flush_tb,$(CHECK_CPUS)) 2>&1 | tee $$dir/simulation.log; \
  $(PYTHON) scripts/scan_flush.py judge --out $$dir --log $$dir/simulation.log --status $${PIPESTATUS[0]}

scan-flush-lane: lane-final
	@$(call flush,lane)

# The top's netlist holds the lanes as blocks, so each lane is modelled by its flushed chain lengths.
scan-flush-top: scan-flush-lane top-final
	@$(call flush,top,--block $(CHECKS_DIR)/scan/lane/chains.json)

scan-flush: scan-flush-top

# Flush the ECO levels' chains too, after the frozen levels', which use the same cores
scan-flush-eco: lane-eco top-eco | scan-flush
	@$(call flush,lane,,$(LANE_ECO_DIR)/final.v,$(CHECKS_ECO_DIR)/scan/lane)
	@$(call flush,top,--block $(CHECKS_ECO_DIR)/scan/lane/chains.json,$(TOP_ECO_DIR)/final.v,$(CHECKS_ECO_DIR)/scan/top)

# Hold both resets for their minimum length and look for unknown controls and registers
reset-check:
	@dir=$(CHECKS_DIR)/reset; rm -rf $$dir; \
	$(PYTHON) scripts/reset_check.py prepare --sram-models $(SRAM_MODELS) --out $$dir || exit 1; \
	timeout $(CHECK_TIMEOUT) $(call simulate,$$dir/files.f,reset_check_tb,$(CHECK_CPUS),$(DUMP_ARRAYS) +vcd=$$dir/reset_check.vcd) 2>&1 \
	  | tee $$dir/simulation.log; \
	$(PYTHON) scripts/reset_check.py judge --out $$dir --log $$dir/simulation.log --vcd $$dir/reset_check.vcd \
	  --status $${PIPESTATUS[0]}

# Time the top with the lanes' routed netlists and parasitics, one corner and mode a session
# Setup is judged at the slow corner, hold at both.
FLAT_SESSIONS := slow:func slow:shift fast:func fast:shift

# $(call flat_check,LANE_DIR,TOP_DIR,OUT)
flat_check = mkdir -p $(3); status=0; \
  for session in $(FLAT_SESSIONS); do \
    corner=$${session%:*}; mode=$${session/*:/}; log=$(3)/$${mode}_$$corner.log; \
    echo "flat-timing: $$mode mode at the $$corner corner, log in $$log"; \
    timeout $(CHECK_TIMEOUT) $(call time_flat,$$corner,$$mode,$(CHECK_CPUS),$(1),$(2)) > $$log 2>&1; result=$$?; \
    grep -E '^flat-timing .*: (setup|hold|lanes|PASS|FAIL)' $$log; \
    if [ $$result -ne 0 ] || ! grep -q "^flat-timing $$mode $$corner: PASS" $$log; then \
      echo "flat-timing: $$mode $$corner failed (exit $$result)"; status=1; \
    fi; \
  done; \
  if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
  exit $$status

flat-timing: lane-final top-final
	@$(call flat_check,$(LANE_DIR),$(TOP_DIR),$(CHECKS_DIR)/flat)

# The ECO top with the ECO lanes, whose extraction used the derived kit's rules
flat-timing-eco: lane-eco top-eco | flat-timing
	@$(call flat_check,$(LANE_ECO_DIR),$(TOP_ECO_DIR),$(CHECKS_ECO_DIR)/flat)

# Kit rules across the lanes' edges in the merged GDS of the top
# Sign-off's DRC of the top takes each lane, whose own DRC and LVS passed, as a black box and holds
# the top's shapes against the lane's metal only (signoff/pending, lane_edges). The kit's main deck
# and its extra rules run here on a band around each edge of each lane instead. The planted fault
# takes the fill cells out of the sites between the top's rows and the lanes' west edges, and the
# check must find the p-select gaps (pSD.b) that they close.
EDGE_CPUS ?= 11-14
EDGE_JOBS ?= 4
edge_check = taskset -c $(EDGE_CPUS) $(PYTHON) scripts/check_lane_edges.py $(1) $(2) lut_top lut_lane $(3) \
  --jobs $(EDGE_JOBS) $(4)

.PHONY: lane-edges lane-edges-eco lane-edges-fault

lane-edges: top-final
	@$(call edge_check,$(CHECKS_DIR)/lane_edges,$(TOP_DIR)/final.gds,$(LANE_DIR)/lut_lane.lef)

lane-edges-eco: top-eco | lane-edges
	@$(call edge_check,$(CHECKS_ECO_DIR)/lane_edges,$(TOP_ECO_DIR)/final.gds,$(LANE_ECO_DIR)/lut_lane.lef)

lane-edges-fault: top-final | lane-edges
	@mkdir -p $(FAULTS_DIR)
	@$(PYTHON) scripts/check_lane_edges.py plant $(TOP_DIR)/final.gds lut_top lut_lane $(LANE_DIR)/lut_lane.lef \
	  sg13g2_fill_1 $(FAULTS_DIR)/lane_edges.gds
	@$(call edge_check,$(FAULTS_DIR)/lane_edges,$(FAULTS_DIR)/lane_edges.gds,$(LANE_DIR)/lut_lane.lef,--first-west) \
	  > $(FAULTS_DIR)/lane_edges.log 2>&1; status=$$?; cat $(FAULTS_DIR)/lane_edges.log; \
	if [ $$status -eq 0 ] || ! grep -q '^lane edges: pSD.b: ' $(FAULTS_DIR)/lane_edges.log; then \
	  echo "faults: the lane edge check did not fail on its planted p-select fault" >&2; exit 1; \
	else echo "faults: the lane edge check failed on its planted fault"; fi
