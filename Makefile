# Raffia-DPD build
#
# The tools' own command lines live in tools/; this file names the steps and their order.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/raffia_dpd.toml

.PHONY: all bench mutants model-check checks-selftest place-gate place-gate-selftest floorplan-check early ci views signoff clean

all: views

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk

# Layout that the views and the own checks read: the timing ECO's (eco), which sign-off reads too,
# or the flow's final one (base) for a comparison
FINAL_LAYOUT ?= eco
ifeq ($(filter base eco,$(FINAL_LAYOUT)),)
$(error FINAL_LAYOUT is base or eco, not $(FINAL_LAYOUT))
endif
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/raffia_dpd/$(FINAL_LAYOUT)
FINAL_STEP := $(if $(filter eco,$(FINAL_LAYOUT)),eco,final)

include tools/views.mk
include checks/checks.mk

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
FINAL_DEF := $(FINAL_RESULTS)/6_final.def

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

# The gate fails on placed constraints that name a missing port
GATE_BAD := build/place_gate_bad
place-gate-selftest: place
	rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)/results $(GATE_BAD)/logs
	cp $(FLOW_RESULTS)/3_place.odb $(GATE_BAD)/results/
	cat $(FLOW_RESULTS)/3_place.sdc tests/cases/place_gate/unmatched_port.sdc > $(GATE_BAD)/results/3_place.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_gate.tcl RUN_LOG_NAME_STEM=3_gate \
	  RESULTS_DIR=$(CURDIR)/$(GATE_BAD)/results LOG_DIR=$(CURDIR)/$(GATE_BAD)/logs > $(GATE_BAD)/gate.log 2>&1
	grep -q "place_gate: FAIL 1 constraints match nothing" $(GATE_BAD)/gate.log

floorplan-check: placed-def
	$(PYTHON) checks/floorplan_targets.py $(PLACED_DEF) flow/config.mk --pending signoff/pending

# Constraints and taps of the placed block
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# What CI runs on every landing
ci: model-check mutants checks-selftest output-flops shift-timing place-gate place-gate-selftest equivalence-placed early floorplan-check

# Hand-off views
# A view is rewritten only when its content changes.
define update_view
	@mkdir -p $(@D)
	@$(1) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $@ written"; fi
endef

HANDOFF_VIEWS := raffia_dpd.gds raffia_dpd.v raffia_dpd.lef raffia_dpd_ss.lib raffia_dpd_ff.lib raffia_dpd.spef \
                 raffia_dpd_func.sdc raffia_dpd_shift.sdc clock_offsets.csv

views: $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS))

# The kit has one set of extraction rules, so the layout's single extraction serves both corners.
$(VIEWS_DIR)/raffia_dpd.gds $(VIEWS_DIR)/raffia_dpd.v $(VIEWS_DIR)/raffia_dpd.spef: $(VIEWS_DIR)/raffia_dpd.%: FORCE | $(FINAL_STEP)
	$(call update_view,cp $(FINAL_RESULTS)/6_final.$*)

$(VIEWS_DIR)/raffia_dpd_%.sdc: constraints/raffia_dpd_%.sdc FORCE
	$(call update_view,$(PYTHON) flow/inline_sdc.py $<)

$(VIEWS_WORK)/raffia_dpd_model.sdc: constraints/raffia_dpd_func.sdc FORCE
	$(call update_view,$(PYTHON) flow/inline_sdc.py --drop set_driving_cell $<)

# The committed offset list against the final layout
.PHONY: offsets-check
offsets-check: offsets
	$(PYTHON) flow/compare_offsets.py flow/clock_offsets.csv $(VIEWS_WORK)/clock_offsets.csv

$(VIEWS_DIR)/clock_offsets.csv: offsets-check
	$(call update_view,cp flow/clock_offsets.csv)

# Whole sign-off from a clean checkout: the layout and its views, the own checks, then the command
signoff: views checks
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/*
