# Raffia-DPD build
#
# The tools' own command lines live in tools/; this file names the steps and their order.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/raffia_dpd.toml

.PHONY: all bench mutants model-check checks-selftest place-gate floorplan-check early ci views checks signoff clean

all: views

include tools/synth.mk
include tools/pnr.mk

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def

# Reference model and its vectors
model-check:
	$(PYTHON) model/raffia_dpd_model.py --selftest
	$(PYTHON) model/make_vectors.py --check tests/cases/vectors
	! $(PYTHON) model/make_vectors.py --check tests/cases/vectors_mismatch > /dev/null

# RTL and bench through sign-off's own checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The project's checks on their own bad inputs
checks-selftest:
	bash checks/selftest.sh

# Placed design: constraints, macros and supplies, then the floorplan and scan targets
place-gate: place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_gate.tcl RUN_LOG_NAME_STEM=3_gate

floorplan-check: placed-def
	$(PYTHON) checks/floorplan_targets.py $(PLACED_DEF) flow/config.mk

# Constraints and taps of the placed block
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# What CI runs on every landing
ci: model-check mutants checks-selftest place-gate eqcheck-placed early floorplan-check

clean:
	rm -rf build/*
