# Tool commands

SYNTH_SCRIPT := tools/synth.tcl
TOOLS := gatesyn laypnr poppy eqcheck

# Synthesis of one level
# $(call synthesize,DIR,TOP,RTL,SDC,MACRO_LIBS,BLACKBOXES,CPUS)
synthesize = env DESIGN_TOP=$(2) LEVEL_DIR=$(1) RTL_FILES="$(3)" SYNTH_SDC=$(4) MACRO_LIBS="$(5)" \
  BLACKBOXES="$(6)" THREADS=$(FLOW_THREADS) taskset -c $(7) gatesyn $(SYNTH_SCRIPT)

# One layout stage script, with optional environment settings
# The hooks give the flow's scripts the steps that need the router's own options.
# $(call layout,LEVEL,DIR,CPUS,SCRIPT,SETTINGS)
FLOW_HOOKS := tools/hooks.tcl
layout = env LEVEL=$(1) LEVEL_DIR=$(2) THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(5) taskset -c $(3) laypnr -exit $(4)

# GDS of a routed level, merged with the layouts of its cells, memories and blocks
# $(call stream,LEVEL,DIR,CPUS)
stream = $(call layout,$(1),$(2),$(3),tools/gds.tcl)
STREAM_SCRIPT := tools/gds.tcl

.PHONY: tools-check

# Print each tool's version, failing on a missing one
tools-check:
	@status=0; \
	for tool in $(TOOLS); do \
	  if command -v $$tool >/dev/null 2>&1; then \
	    echo "tools-check: $$(command -v $$tool): $$($$tool --version 2>&1 | head -n 1)"; \
	  else \
	    echo "tools-check: $$tool not found" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
