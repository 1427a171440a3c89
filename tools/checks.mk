# Check commands

# Four-state simulation of a testbench from a file list
# $(call simulate,FILE_LIST,TOP,CPUS,PLUSARGS)
simulate = taskset -c $(3) poppy sim -f $(1) --top $(2) --threads $(CHECK_THREADS) $(4)

# Dump the contents of arrays too, so that register files reach the list of unknown registers
DUMP_ARRAYS := +vcd_arrays

# One flat timing session of the top with its lanes
# $(call time_flat,CORNER,MODE,CPUS,LANE_DIR,TOP_DIR)
time_flat = env CHECK_CORNER=$(1) CHECK_MODE=$(2) LANE_DIR=$(or $(4),$(LANE_DIR)) TOP_DIR=$(or $(5),$(TOP_DIR)) \
  taskset -c $(3) laypnr -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

# Equivalence of each level's routed netlist with its RTL
# The reference is written from the RTL with the scan outputs taken off, and the netlist's copy
# loses them too, while scan_en is held at 0: the chains exist only in the netlist. The lanes are
# boxes at the top, compared at their pins. The reference holds one x, the default of a case that
# an enclosing condition never reaches, so an x of the reference may take any value. The checker
# refuses a path through a symbolic link and inputs in its own folder, so it runs in the build
# folder's real path with its inputs one folder below. Only exit 0 passes.
EQUIV_DIR := build/equiv
EQUIV_CPUS ?= 11-14
EQUIV_WALL ?= 1800
CELL_LIBERTY_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call prove,LEVEL,TOP,RTL,LIBERTY,CLOCKS,BOXES,RULES,FAULT,NETLIST)
# With FAULT set, every two-input AND gate of the netlist's copy becomes an OR gate. NETLIST defaults
# to the level's routed netlist, and the proof's folder is named after the netlist's.
prove = dir=$$(realpath -m $(EQUIV_DIR))/$(notdir $(patsubst %/final.v,%,$(or $(9),build/$(1)/final.v)))$(if $(8),_fault); \
  rm -rf $$dir; mkdir -p $$dir/in; \
  echo "equivalence: $(1), $(or $(9),build/$(1)/final.v) against the RTL, in $$dir"; \
  gatesyn ref --top $(2) $(foreach lib,$(CELL_LIBERTY_SLOW) $(4),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
    --remove-port scan_out --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(3) > $$dir/reference.log 2>&1 \
    || { cat $$dir/reference.log; echo "equivalence: $(1) FAIL, no reference"; exit 1; }; \
  $(PYTHON) scripts/drop_ports.py $(or $(9),build/$(1)/final.v) scan_out $$dir/in/net.v || exit 1; \
  $(if $(8),sed -i 's/sg13g2_and2_1 /sg13g2_or2_1 /' $$dir/in/net.v;) \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBERTY_SLOW) $(4),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
    echo "constants: {scan_en: 0}"; \
    $(if $(7),echo "$(7)";) \
    echo "budget_wall_s: $(EQUIV_WALL)"; \
    echo "threads: 4"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml; \
  cd $$dir && taskset -c $(EQUIV_CPUS) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -o 'Verdict: [A-Z ]*([^)]*)' run.log || tail -n 5 run.log; \
  if [ $$status -eq 0 ]; then echo "equivalence: $(or $(9),$(1)) PASS"; else echo "equivalence: $(or $(9),$(1)) FAIL (exit $$status)"; exit 1; fi

comma := ,

.PHONY: equivalence equivalence-lane equivalence-top equivalence-fault equivalence-eco equivalence-lane-eco equivalence-top-eco

equivalence-lane: lane-final
	@$(call prove,lane,lut_lane,$(LANE_RTL),$(LANE_MACRO_LIBS),clk_pix,,)

# Two asynchronous clocks: the control rule is off, so glitches and crossings are left to the
# crossing check of sign-off.
equivalence-top: top-final
	@$(call prove,top,lut_top,$(TOP_RTL) $(LANE_RTL),,clk_pix clk_ring,lut_lane,control_rule: off)

equivalence: equivalence-lane equivalence-top

# The ECO levels' netlists against the same RTL, after the frozen proofs, which use the same cores
equivalence-lane-eco: lane-eco | equivalence-lane
	@$(call prove,lane,lut_lane,$(LANE_RTL),$(LANE_MACRO_LIBS),clk_pix,,,,build/lane_eco/final.v)

equivalence-top-eco: top-eco | equivalence-top
	@$(call prove,top,lut_top,$(TOP_RTL) $(LANE_RTL),,clk_pix clk_ring,lut_lane,control_rule: off,,build/top_eco/final.v)

equivalence-eco: equivalence-lane-eco equivalence-top-eco

# See the proof fail on the lane with one gate changed
equivalence-fault: lane-final
	@if ($(call prove,lane,lut_lane,$(LANE_RTL),$(LANE_MACRO_LIBS),clk_pix,,,fault)); then \
	  echo "faults: the equivalence check passed a changed gate" >&2; exit 1; \
	else echo "faults: the equivalence check failed on a changed gate, as it must"; fi
