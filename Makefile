# Lukmanier-LUT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test model-test cases bench-top bench-lane function-top function-lane signoff signoff-lane signoff-top clean

all: test

# Tool layer and physical flow
-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk
-include tools/checks.mk
-include flow/checks.mk

# Run the model's self-test
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the committed test cases
cases:
	$(PYTHON) model/gen_cases.py

# Check lock, design, bench, coverage and mutants at each level
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-top:
	$(SIGNOFF) run signoff/top.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/top.function

function-lane:
	$(SIGNOFF) run signoff/lane.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/lane.function

# Check lock, design and bench alone, for a quick run while editing
bench-top:
	$(SIGNOFF) run signoff/top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/top.bench

bench-lane:
	$(SIGNOFF) run signoff/lane.toml -j $(JOBS) --only lock,design,bench --out build/signoff/lane.bench

test: model-test function-top function-lane

# Whole sign-off of each level and version
# Only SIGNOFF PASS passes here: an open item leaves the level unsigned.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the frozen levels' runs, and
# SIGNOFF_ECO_RECORD=--record from the ECO levels' runs. A run without it compares its figures with
# the recorded ones. SIGNOFF_RELEASE=--release runs each level with the release bars.
SIGNOFF_JOBS ?= 6
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_RECORD ?=
SIGNOFF_ECO_RECORD ?=
SIGNOFF_RELEASE ?=
# The two tops' runs go side by side once their lanes have passed: each held up to 25 GB during LVS,
# and in run 22 the pair used 47 GB of memory and swap and both passed. On a machine with less than
# 48 GB of memory and 40 GB of swap, SIGNOFF_TOP_LOCK=build/signoff/top.lock makes them take turns
# (about two hours longer).
SIGNOFF_TOP_LOCK ?=
# $(call signed_off,CONFIGURATION,JOBS,RECORD,LOCK)
signed_off = $(if $(4),flock $(4)) $(SIGNOFF) run signoff/$(1).toml -j $(2) $(3) $(SIGNOFF_RELEASE) --out build/signoff/$(1).full > build/signoff/$(1).full.log 2>&1; \
  tail -n 1 build/signoff/$(1).full.log; tail -n 1 build/signoff/$(1).full.log | grep -q '^SIGNOFF PASS'

.PHONY: signoff-lane-eco signoff-top-eco signoff-frozen signoff-eco signoff-views

signoff-lane: lane-views
	@mkdir -p build/signoff
	@$(call signed_off,lane,$(SIGNOFF_LANE_JOBS),$(SIGNOFF_RECORD))

signoff-top: top-final
	@mkdir -p build/signoff
	@$(call signed_off,top,$(SIGNOFF_JOBS),$(SIGNOFF_RECORD),$(SIGNOFF_TOP_LOCK))

signoff-lane-eco: lane-eco-views
	@mkdir -p build/signoff
	@$(call signed_off,lane_eco,$(SIGNOFF_LANE_JOBS),$(SIGNOFF_ECO_RECORD))

signoff-top-eco: top-eco
	@mkdir -p build/signoff
	@$(call signed_off,top_eco,$(SIGNOFF_JOBS),$(SIGNOFF_ECO_RECORD),$(SIGNOFF_TOP_LOCK))

# Rebuild every level of both versions, run the whole sign-off of each and every own check with its
# planted faults, and fail if any of them fails
# The steps run side by side in one make, so that each stage is built once. Checks that read a
# sign-off's reports wait for it.
SIGNOFF_FROZEN_STEPS := signoff-lane signoff-top own-checks own-checks-faults pin-contact scan-flush reset-check \
  flat-timing equivalence equivalence-fault lane-edges lane-edges-fault
SIGNOFF_ECO_STEPS := signoff-lane-eco signoff-top-eco eco eco-faults eco-replacement eco-own-checks pin-contact-eco \
  scan-flush-eco flat-timing-eco equivalence-eco signoff-views lane-edges-eco
SIGNOFF_PARALLEL ?= 6
SIGNOFF_LOG := build/signoff/make_signoff.log

# The views' rules name the layouts as files, so they are made once both versions are built.
signoff-views: lane-views top-final lane-eco-views top-eco
	@$(MAKE) --no-print-directory views

# A top's run starts once its lane's run has passed, since its DRC and LVS take the lanes as black
# boxes only then. Started beside the lanes' runs, the tops' DRC read the lanes' shapes too (92 MB
# of GDS in place of 62), its decks grew to 23 GB each, and one was killed for want of memory.
ifdef SIGNOFF_ORDER
signoff-top: | signoff-lane
signoff-top-eco: | signoff-lane-eco
own-checks own-checks-faults: | signoff-lane signoff-top
eco-own-checks: | signoff-lane-eco signoff-top-eco
endif

# $(call sign_off_steps,STEPS)
sign_off_steps = mkdir -p build/signoff; start=$$(date +%s); \
  echo "signoff: $(1)"; \
  $(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) SIGNOFF_ORDER=1 $(1) 2>&1 | tee $(SIGNOFF_LOG); \
  status=$${PIPESTATUS[0]}; \
  failed=$$(grep -oE '\*\*\* \[[^]]*\]' $(SIGNOFF_LOG) | sed -E 's/.*: ([^]]*)\]/\1/' | sort -u | tr '\n' ' '); \
  echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
  for level in lane top lane_eco top_eco; do \
    if [ -n "$$(find build/signoff -maxdepth 1 -name $$level.full.log -newermt @$$start)" ]; then \
      echo "signoff: $$level: $$(tail -n 1 build/signoff/$$level.full.log)"; fi; \
  done; \
  if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "signoff: failed: $${failed:-make exit $$status}"; exit 1; fi; \
  echo "signoff: every step passed"

signoff:
	@$(call sign_off_steps,$(SIGNOFF_FROZEN_STEPS) $(SIGNOFF_ECO_STEPS))

signoff-frozen:
	@$(call sign_off_steps,$(SIGNOFF_FROZEN_STEPS))

signoff-eco:
	@$(call sign_off_steps,$(SIGNOFF_ECO_STEPS))

clean:
	rm -rf build/*
