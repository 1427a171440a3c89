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

# Whole sign-off of each level, the lane first, since the top's run reads the lane's verdict
# Only SIGNOFF PASS passes here: an open item leaves the level unsigned.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run.
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?=
signed_off = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(1).full | tee build/signoff/$(1).full.log; \
  tail -n 1 build/signoff/$(1).full.log | grep -q '^SIGNOFF PASS'

signoff-lane: lane-views
	@mkdir -p build/signoff
	@$(call signed_off,lane)

signoff-top: top-final
	@mkdir -p build/signoff
	@$(call signed_off,top)

# Rebuild every level, run the whole sign-off and every own check, and fail if any of them fails
SIGNOFF_STEPS := signoff-lane signoff-top own-checks own-checks-faults pin-contact scan-flush reset-check flat-timing \
  equivalence equivalence-fault eco eco-faults views

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf build/*
