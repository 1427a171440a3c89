# Tool commands

SYNTH_SCRIPT := tools/synth.tcl

# Synthesis of one level
# $(call synthesize,DIR,TOP,RTL,SDC,MACRO_LIBS,BLACKBOXES,CPUS)
synthesize = env DESIGN_TOP=$(2) LEVEL_DIR=$(1) RTL_FILES="$(3)" SYNTH_SDC=$(4) MACRO_LIBS="$(5)" \
  BLACKBOXES="$(6)" THREADS=$(FLOW_THREADS) taskset -c $(7) gatesyn $(SYNTH_SCRIPT)

# One layout stage script
# $(call layout,LEVEL,DIR,CPUS,SCRIPT)
layout = env LEVEL=$(1) LEVEL_DIR=$(2) THREADS=$(FLOW_THREADS) taskset -c $(3) laypnr -exit $(4)
