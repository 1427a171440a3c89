# Lukmanier-LUT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test model-test cases bench-top bench-lane function-top function-lane clean

all: test

# Tool layer and physical flow
-include tools/tools.mk
-include flow/flow.mk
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

clean:
	rm -rf build/*
