# Senlis-IFMUX build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/senlis_ifmux.toml
export TMPDIR := /tmp

.PHONY: all cases cases-check model-test bench function early ci clean

all: bench

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# RTL testbench and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/function

include flow/flow.mk

# Constraints and taps on the database that ci-place leaves
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/early

# Continuous integration
ci: cases-check model-test function ci-place early

clean:
	rm -rf build/*
