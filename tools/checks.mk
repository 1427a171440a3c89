# Check commands

# Four-state simulation of a testbench from a file list
# $(call simulate,FILE_LIST,TOP,CPUS,PLUSARGS)
simulate = taskset -c $(3) poppy sim -f $(1) --top $(2) --threads $(CHECK_THREADS) $(4)

# Dump the contents of arrays too, so that register files reach the list of unknown registers
DUMP_ARRAYS := +vcd_arrays

# One flat timing session of the top with its lanes
# $(call time_flat,CORNER,MODE,CPUS)
time_flat = env CHECK_CORNER=$(1) CHECK_MODE=$(2) LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) \
  taskset -c $(3) laypnr -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl
