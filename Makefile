# Raffia-DPD build
#
# The tools' own command lines live in tools/; this file names the steps and their order.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/raffia_dpd.toml

# Constraints and the committed offset list of the layout; the speed grade gives its own
CONSTRAINTS_DIR ?= constraints
OFFSETS_LIST ?= flow/clock_offsets.csv

.PHONY: all bench mutants model-check checks-selftest place-gate place-gate-selftest floorplan-check early ci views signoff clean

all: views

# Release 1.0's RTL and bench stay as they are. Its copy in build/base/src takes the shift mode's
# assertion mend and the bench's scan shift run, which every later release's copy takes last too.
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
shift_bench_patch := eco/shift_bench.patch
base_patches := eco/shift_assertions_rtl.patch $(shift_bench_patch)

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/eco_closed.mk
include tools/trap_decay.mk
include tools/trap_readback.mk
include tools/trap_decay_eco.mk
include tools/spare_cells.mk
include tools/trap_readback_eco.mk
include tools/trap_readback_layout.mk
include tools/overflow.mk
include tools/grade_1200mhz.mk
include tools/gated_tables.mk
include tools/compact.mk

# Layout that the views and the own checks read: the timing ECO's (eco), which sign-off reads too,
# the flow's final one (base) for a comparison, or the later releases' (trap_decay for release 1.1,
# spare_cells for 1.2, trap_readback for 1.2.1, and timing_eco in the 1.2 GHz grade's folder)
FINAL_LAYOUT ?= eco
ifeq ($(filter base eco trap_decay spare_cells trap_readback timing_eco compact_eco,$(FINAL_LAYOUT)),)
$(error FINAL_LAYOUT is base, eco, trap_decay, spare_cells, trap_readback, timing_eco or compact_eco, not $(FINAL_LAYOUT))
endif
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/raffia_dpd/$(FINAL_LAYOUT)
final_steps := base=final eco=eco trap_decay=trap-decay-eco spare_cells=spare-cells trap_readback=trap-readback-eco \
  timing_eco=grade-layout-stage compact_eco=compact-layout-stage
FINAL_STEP := $(patsubst $(FINAL_LAYOUT)=%,%,$(filter $(FINAL_LAYOUT)=%,$(final_steps)))

# The later releases' settings reach this make on its command line. They must
# not reach the flow's own make as command-line variables, which its variable file lists and the
# stage digests count, or every stage of release 1.0 would run again. As environment variables the flow leaves them out.
ifneq ($(filter trap_decay spare_cells trap_readback,$(FINAL_LAYOUT))$(GRADE)$(GATED)$(COMPACT),)
MAKEOVERRIDES :=
endif

include tools/views.mk
include checks/checks.mk

PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
FINAL_DEF := $(FINAL_RESULTS)/6_final.def

# Release 1.0's patched copy, made anew when a patch or a copied file changes
.PHONY: base-sources sources
$(BASE_DIR)/sources.sha256: FORCE
	$(call refresh_stamp,$(base_patches) $(shell find $(trap_copied) -type f | sort) design.json,$(trap_copied))

$(BASE_SRC)/done: $(BASE_DIR)/sources.sha256
	@rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	@cp -r $(trap_copied) $(BASE_SRC)/
	@for file in $(base_patches); do \
	  patch -s -p1 -d $(BASE_SRC) --no-backup-if-mismatch < $$file || { echo "base: $$file does not apply"; exit 1; }; \
	  echo "base: applied $$file"; \
	done
	@touch $@

base-sources: $(BASE_SRC)/done

# Every release's patched copy, made once before the streams that read them start
sources:
	@$(MAKE) --no-print-directory base-sources trap-decay-sources trap-readback-sources grade-sources gated-sources

# Reference model and its vectors
model-check:
	$(PYTHON) model/raffia_dpd_model.py --selftest
	$(PYTHON) model/make_vectors.py --check tests/cases/vectors
	! $(PYTHON) model/make_vectors.py --check tests/cases/vectors_mismatch > /dev/null

# RTL and bench through sign-off's own checks
bench: base-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: base-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The project's checks on their own bad inputs
checks-selftest: base-sources trap-decay-sources trap-readback-sources gated-sources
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
	$(PYTHON) checks/floorplan_targets.py $(PLACED_DEF) $(FLOW_CONFIG) --pending signoff/pending

# Constraints and taps of the placed block
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The bench's scan shift run with the design's assertions on the sources of releases 1.0, 1.1 (which
# release 1.2 shares), 1.2.1, 1.3 at its own period and 1.4 (which release 1.5 shares), two seeds each
SHIFT_RUNS_WORK := build/checks/shift_runs
shift_runs := base:design.json:1.0 trap_decay:eco/design.json:1.0 trap_readback:eco/trap_readback_design.json:1.0 \
              grade:grade_1200mhz/design.json:0.833 gated:eco/gated_tables_design.json:1.0

.PHONY: shift-runs
shift-runs: sources
	@mkdir -p $(SHIFT_RUNS_WORK)
	@passed=0; failed=0; \
	for run in $(shift_runs); do \
	  IFS=: read name design period <<< "$$run"; \
	  for seed in 1 2; do \
	    log=$(SHIFT_RUNS_WORK)/$$name.seed$$seed.log; \
	    if CHECKS_WORK=$(CURDIR)/$(SHIFT_RUNS_WORK)/$$name sh checks/bench_run.sh --design $$design \
	        +test=scan_shift +seed=$$seed +period_ns=$$period > $$log 2>&1; \
	      then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$name: $$(tail -n 1 $$log)"; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "shift_runs: PASS $$passed runs"; else echo "shift_runs: FAIL $$failed of $$((passed + failed)) runs"; exit 1; fi

# Release 1.1's model, and its RTL and bench through sign-off's own checks
.PHONY: trap-decay-model-check trap-decay-function
trap-decay-model-check: trap-decay-sources
	$(PYTHON) $(TRAP_SRC)/model/raffia_dpd_model.py --selftest
	$(PYTHON) $(TRAP_SRC)/model/make_vectors.py --check tests/cases/vectors
	! $(PYTHON) $(TRAP_SRC)/model/make_vectors.py --check tests/cases/vectors_mismatch > /dev/null

trap-decay-function: trap-decay-sources
	signoff run signoff/raffia_dpd_trap_decay.toml --only lock,design,bench,coverage,mutants --out build/signoff/trap_decay_function

# Release 1.2.1's RTL and bench the same way; release 1.2 has release 1.1's
.PHONY: trap-readback-function
trap-readback-function: trap-readback-sources
	signoff run signoff/raffia_dpd_trap_readback.toml --only lock,design,bench,coverage,mutants --out build/signoff/trap_readback_function

# The 1.2 GHz grade's RTL and bench at 0.833 ns
.PHONY: grade-function
grade-function: grade-sources
	signoff run signoff/raffia_dpd_1200mhz.toml --only lock,design,bench,coverage,mutants --out build/signoff/grade_function

# Release 1.4 against release 1.2.1 on one stimulus, the short form in CI and the long form for the release
.PHONY: gated-lockstep gated-lockstep-long
gated-lockstep: trap-readback-sources gated-sources
	sh checks/gated_lockstep.sh

gated-lockstep-long: trap-readback-sources gated-sources
	sh checks/gated_lockstep.sh --long

# Release 1.4's macro clock edges on the workload: the RTL, then a netlist held to the RTL's counts
.PHONY: gated-edges gated-edges-synth
gated-edges: gated-layout
	sh checks/gated_edges.sh --netlist $(GATED_RESULTS)/timing_eco/6_final.v

gated-edges-synth: gated-synth
	sh checks/gated_edges.sh --netlist $(GATED_SYNTH_DIR)/raffia_dpd.v

# Power of release 1.4 and of release 1.2.1 in the workload's two phases: the sign-off's power check
# alone, once over the table load (0 to 5,403 ns, up to the first clk_dpd edge that takes a valid
# pair, as the edge count finds it) and once over the traffic, from copies of each configuration
PHASE_DIR := $(GATED_DIR)/phase
phase_windows := load:0:5403 traffic:5403:7940
phase_configs := gated:signoff/raffia_dpd_gated_tables.toml readback:signoff/raffia_dpd_trap_readback.toml

.PHONY: gated-phase-power
gated-phase-power: gated-layout trap-readback-eco
	@mkdir -p $(PHASE_DIR)
	@for config in $(phase_configs); do \
	  for window in $(phase_windows); do \
	    IFS=: read release file <<< "$$config"; IFS=: read phase from to <<< "$$window"; \
	    { cat $$file; printf '\n[power]\nfrom_ns = %s\nto_ns = %s\n' $$from $$to; } > $(PHASE_DIR)/$${release}_$$phase.toml; \
	    signoff run $(PHASE_DIR)/$${release}_$$phase.toml --only power --out build/signoff/phase_$${release}_$$phase \
	      > $(PHASE_DIR)/$${release}_$$phase.log 2>&1; \
	    grep -h '^figures: power_mw=' $(PHASE_DIR)/$${release}_$$phase.log | sed "s/^/$$release $$phase: /" \
	      || { echo "gated-phase-power: no power figure for $$release $$phase"; exit 1; }; \
	  done; \
	done

# Release 1.4's RTL and bench the same way, at 1 GHz
.PHONY: gated-function
gated-function: gated-sources
	signoff run signoff/raffia_dpd_gated_tables.toml --only lock,design,bench,coverage,mutants --out build/signoff/gated_function

# Metal and via layers that release 1.2.1 changed, the masks that it needs, and the script on its
# own cases: one rerouted net, a changed supply strap, a DEF without nets
.PHONY: trap-readback-layers changed-layers-selftest
readback_layers_cases := tests/cases/trap_readback/layers
trap-readback-layers: trap-readback-eco
	$(PYTHON) eco/changed_layers.py $(spare_results)/6_final.def $(readback_results)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --windows 24x6

changed-layers-selftest:
	$(PYTHON) eco/changed_layers.py $(readback_layers_cases)/start.def $(readback_layers_cases)/rewired.def \
	  | grep -q 'layers M1 M2 V1$$'
	! $(PYTHON) eco/changed_layers.py $(readback_layers_cases)/start.def $(readback_layers_cases)/supply_changed.def > /dev/null
	! $(PYTHON) eco/changed_layers.py $(readback_layers_cases)/start.def $(readback_layers_cases)/no_nets.def > /dev/null

# Release 1.1's bench on the routed netlists. On release 1.1's own netlist every run must pass. On
# release 1.2.1's a run may also fail on TRAP reads alone, where [11:8] now holds the committed decay
# shift. The bench's error limit is raised there, so that every error of such a run is seen.
.PHONY: trap-readback-bench-netlist bench-netlist-selftest
bench_netlist_runs := workload lags commit apb dpd_reset apb_reset both_resets handshake_reset trap saturation \
                      vectors random:7
trap_decay_bench := $(TRAP_SRC)/tb/raffia_dpd_tb.sv
trap-readback-bench-netlist: trap-decay-sources trap-decay-eco trap-readback-eco
	bash checks/bench_netlist.sh $(trap_results)/6_final.v $(trap_decay_bench) $(bench_netlist_runs)
	bash checks/bench_netlist.sh --trap-field --error-limit 1000 $(readback_results)/6_final.v $(trap_decay_bench) \
	  $(bench_netlist_runs)

# The check on its bad inputs: two output bits' drivers swapped, TRAP's read-back bits 0 and 1
# swapped, a run past its time-out and a missing netlist
bench_netlist_bad := build/checks/bench_netlist/bad_inputs
bench-netlist-selftest: trap-decay-sources trap-decay-eco trap-readback-eco
	@mkdir -p $(bench_netlist_bad)
	sed -e 's/\.Y(dac_i0\[0\])/.Y(swapped)/' -e 's/\.Y(dac_i0\[1\])/.Y(dac_i0[0])/' -e 's/\.Y(swapped)/.Y(dac_i0[1])/' \
	  $(trap_results)/6_final.v > $(bench_netlist_bad)/dac_swapped.v
	sed -e 's/\.Y(apb_prdata\[0\])/.Y(swapped)/' -e 's/\.Y(apb_prdata\[1\])/.Y(apb_prdata[0])/' \
	  -e 's/\.Y(swapped)/.Y(apb_prdata[1])/' $(readback_results)/6_final.v > $(bench_netlist_bad)/prdata_swapped.v
	bash checks/bench_netlist.sh --name bad_dac $(bench_netlist_bad)/dac_swapped.v $(trap_decay_bench) workload; \
	  test $$? -eq 1
	bash checks/bench_netlist.sh --name bad_prdata --trap-field --error-limit 1000 $(bench_netlist_bad)/prdata_swapped.v \
	  $(trap_decay_bench) apb | grep '^bench_netlist: FAIL apb .* TRAP reads that differ in \[11:8\] alone$$'
	bash checks/bench_netlist.sh --name bad_timeout --timeout 2 $(trap_results)/6_final.v $(trap_decay_bench) \
	  handshake_reset; test $$? -eq 2
	bash checks/bench_netlist.sh --name bad_missing $(bench_netlist_bad)/missing.v $(trap_decay_bench) workload; \
	  test $$? -eq 2

# What CI runs on every landing: the 1 GHz grade's checks, and beside them the 1.2 GHz grade's,
# release 1.4's and release 1.5's flows through global placement with their gate, early sign-off,
# equivalence and floorplan targets, and the first two's RTL and bench through sign-off's own checks
.PHONY: ci-1ghz ci-grade ci-gated ci-compact ci-tables
ci-1ghz: model-check mutants checks-selftest output-flops shift-timing place-gate place-gate-selftest equivalence-placed \
    early floorplan-check trap-decay-model-check trap-decay-function trap-readback-model-check trap-readback-function \
    changed-layers-selftest gated-lockstep shift-runs

ci-grade: grade-sources
	@$(MAKE) --no-print-directory place-gate early equivalence-placed floorplan-check $(GRADE_VARS) \
	  SIGNOFF_CONFIG=signoff/raffia_dpd_1200mhz.toml
	@$(MAKE) --no-print-directory grade-function

ci-gated: gated-sources
	@$(MAKE) --no-print-directory place-gate early equivalence-placed floorplan-check $(GATED_VARS) \
	  SIGNOFF_CONFIG=signoff/raffia_dpd_gated_tables.toml
	@$(MAKE) --no-print-directory gated-function

# Release 1.5 reuses release 1.4's netlist and bench, so its stream is the flow through global
# placement with its gate, early sign-off, equivalence and the floorplan targets of its level.
ci-compact: gated-sources
	@$(MAKE) --no-print-directory compact-pins
	@$(MAKE) --no-print-directory place-gate early equivalence-placed floorplan-check $(COMPACT_VARS) \
	  SIGNOFF_CONFIG=signoff/raffia_dpd_compact.toml

# Releases 1.4 and 1.5 share one synthesis, which runs once before their two streams.
ci-tables: gated-sources
	@rm -f $(RELEASE_LOGS)/ci-gated.status $(RELEASE_LOGS)/ci-compact.status
	@$(MAKE) --no-print-directory gated-synth > $(RELEASE_LOGS)/ci-gated.log 2>&1 \
	  || { echo 1 > $(RELEASE_LOGS)/ci-gated.status; echo 1 > $(RELEASE_LOGS)/ci-compact.status; exit 1; }
	@$(MAKE) --no-print-directory ci-compact > $(RELEASE_LOGS)/ci-compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory ci-gated >> $(RELEASE_LOGS)/ci-gated.log 2>&1; echo $$? > $(RELEASE_LOGS)/ci-gated.status; \
	wait $$compact; echo $$? > $(RELEASE_LOGS)/ci-compact.status

# The patched source copies are made once, before the streams that read them start.
ci:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory sources
	@$(MAKE) --no-print-directory ci-grade > $(RELEASE_LOGS)/ci-grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-tables & tables=$$!; \
	$(MAKE) --no-print-directory ci-1ghz; status=$$?; \
	wait $$grade; grade_status=$$?; \
	wait $$tables; \
	gated_status=$$(cat $(RELEASE_LOGS)/ci-gated.status 2>/dev/null || echo none); \
	compact_status=$$(cat $(RELEASE_LOGS)/ci-compact.status 2>/dev/null || echo none); \
	echo "== 1.2 GHz grade ($(RELEASE_LOGS)/ci-grade.log)"; cat $(RELEASE_LOGS)/ci-grade.log; \
	echo "== release 1.4 ($(RELEASE_LOGS)/ci-gated.log)"; cat $(RELEASE_LOGS)/ci-gated.log; \
	echo "== release 1.5 ($(RELEASE_LOGS)/ci-compact.log)"; cat $(RELEASE_LOGS)/ci-compact.log; \
	echo "ci: 1 GHz grade exit $$status, 1.2 GHz grade exit $$grade_status, release 1.4 exit $$gated_status," \
	  "release 1.5 exit $$compact_status"; \
	[ $$status -eq 0 ] && [ $$grade_status -eq 0 ] && [ $$gated_status -eq 0 ] && [ $$compact_status -eq 0 ]

# Hand-off views
# A view is rewritten only when its content changes.
define update_view
	@mkdir -p $(@D)
	@$(1) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $@ written"; fi
endef

# Each mode has a Liberty model and constraints for each corner, because the port budgets count
# from clock arrivals that differ by corner.
VIEW_MODES := func_ss func_ff shift_ss shift_ff
HANDOFF_VIEWS := raffia_dpd.gds raffia_dpd.v raffia_dpd.lef raffia_dpd.spef clock_offsets.csv views_notes.rst \
                 $(foreach view,$(VIEW_MODES),raffia_dpd_$(view).lib raffia_dpd_$(view).sdc)

# From release 1.2 the views list the spare cells too.
ifneq ($(filter spare_cells trap_readback timing_eco compact_eco,$(FINAL_LAYOUT)),)
HANDOFF_VIEWS += raffia_dpd_spares.csv
endif

$(VIEWS_DIR)/raffia_dpd_spares.csv: FORCE | $(FINAL_STEP)
	$(call update_view,$(PYTHON) flow/spare_list.py $(FINAL_DEF))

# A file that is no view any more, such as one of an earlier naming, is removed.
views: $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS))
	@for file in $(VIEWS_DIR)/*; do \
	  case " $(HANDOFF_VIEWS) work " in *" $$(basename $$file) "*) ;; *) rm -f $$file; echo "views: $$file removed";; esac; \
	done

# The kit has one set of extraction rules, so the layout's single extraction serves both corners.
$(VIEWS_DIR)/raffia_dpd.gds $(VIEWS_DIR)/raffia_dpd.v $(VIEWS_DIR)/raffia_dpd.spef: $(VIEWS_DIR)/raffia_dpd.%: FORCE | $(FINAL_STEP)
	$(call update_view,cp $(FINAL_RESULTS)/6_final.$*)

# Reference registers of the port budgets, measured as sign-off measures them: in OpenROAD,
# on the final layout, one session a mode and corner
.PRECIOUS: $(VIEWS_WORK)/arrivals_%.sha256 $(VIEWS_WORK)/arrivals_%.txt
arrivals_inputs = $(FINAL_DEF) $(final_spef) $(wildcard $(CONSTRAINTS_DIR)/*.sdc) /opt/signoff/sdc.tcl flow/port_arrivals.tcl \
                  $(synth_lefs) $(call corner_libs,$(call view_corner,$(1)))

$(VIEWS_WORK)/arrivals_%.sha256: FORCE | $(FINAL_STEP)
	$(call refresh_stamp,$(call arrivals_inputs,$*),$(shell openroad -version 2>/dev/null))

$(VIEWS_WORK)/arrivals_%.txt: $(VIEWS_WORK)/arrivals_%.sha256
	@echo "openroad flow/port_arrivals.tcl, log in $(VIEWS_WORK)/arrivals_$*.log"
	@env ARRIVALS_LEFS='$(synth_lefs)' ARRIVALS_LIBS='$(call corner_libs,$(call view_corner,$*))' \
	  ARRIVALS_DEF=$(FINAL_DEF) ARRIVALS_SPEF=$(final_spef) ARRIVALS_SDC=$(CONSTRAINTS_DIR)/raffia_dpd_$(call view_mode,$*).sdc \
	  ARRIVALS_MODE=$(call view_mode,$*) ARRIVALS_CORNER=$(call view_corner,$*) ARRIVALS_FILE=$@ \
	  openroad -no_init -threads 4 -exit flow/port_arrivals.tcl > $(VIEWS_WORK)/arrivals_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/arrivals_$*.log; exit 1; }
	@grep '^arrivals:' $(VIEWS_WORK)/arrivals_$*.log

# Standalone constraints, with the port budgets' reference registers written in as their arrivals
$(VIEWS_DIR)/raffia_dpd_%.sdc: $(VIEWS_WORK)/arrivals_%.txt FORCE
	$(call update_view,$(PYTHON) flow/inline_sdc.py $(CONSTRAINTS_DIR)/raffia_dpd_$(call view_mode,$*).sdc \
	  --arrivals $(VIEWS_WORK)/arrivals_$*.txt)

$(VIEWS_WORK)/model_%.sdc: $(VIEWS_WORK)/arrivals_%.txt FORCE
	$(call update_view,$(PYTHON) flow/inline_sdc.py $(CONSTRAINTS_DIR)/raffia_dpd_$(call view_mode,$*).sdc \
	  --arrivals $(VIEWS_WORK)/arrivals_$*.txt --drop set_driving_cell)

$(VIEWS_DIR)/views_notes.rst: flow/views_notes.rst
	$(call update_view,cp $<)

# The committed offset list against the final layout
.PHONY: offsets-check
offsets-check: offsets
	$(PYTHON) flow/compare_offsets.py $(OFFSETS_LIST) $(VIEWS_WORK)/clock_offsets.csv

$(VIEWS_DIR)/clock_offsets.csv: offsets-check
	$(call update_view,cp $(OFFSETS_LIST))

# Release 1.1 on its own layout: the views and the own checks, in folders of their own
TRAP_LAYOUT := FINAL_LAYOUT=trap_decay VIEWS_DIR=$(TRAP_DIR)/views CHECKS_RUN=$(TRAP_DIR)/checks_run \
  SYNTH_DIR=$(TRAP_SYNTH_DIR) design_files="$(trap_design_files)" stitch_report=$(TRAP_CHAINS) \
  TIMING_MODELS_PREFIX=trap_decay_ SIGNOFF_CONFIG=signoff/raffia_dpd_trap_decay.toml

# Release 1.2 on its own layout, with release 1.1's RTL and chains
SPARE_LAYOUT := FINAL_LAYOUT=spare_cells VIEWS_DIR=$(SPARE_DIR)/views CHECKS_RUN=$(SPARE_DIR)/checks_run \
  SYNTH_DIR=$(TRAP_SYNTH_DIR) design_files="$(trap_design_files)" stitch_report=$(TRAP_CHAINS) \
  TIMING_MODELS_PREFIX=spare_cells_ SIGNOFF_CONFIG=signoff/raffia_dpd_spare_cells.toml

# Release 1.2.1 on its own layout, with its patched RTL and release 1.1's chains, since it uses no flop
READBACK_LAYOUT := FINAL_LAYOUT=trap_readback VIEWS_DIR=$(TRAP_READBACK_DIR)/views \
  CHECKS_RUN=$(TRAP_READBACK_DIR)/checks_run SYNTH_DIR=$(TRAP_READBACK_SYNTH_DIR) \
  design_files="$(readback_design_files)" stitch_report=$(TRAP_CHAINS) \
  TIMING_MODELS_PREFIX=trap_readback_ SIGNOFF_CONFIG=signoff/raffia_dpd_trap_readback.toml

# The 1.2 GHz grade on its own layout, with its own constraints and offset list
# Its checks keep their work in a folder of their own, so that they can run beside the 1 GHz ones.
GRADE_LAYOUT = $(GRADE_VARS) FINAL_LAYOUT=timing_eco VIEWS_DIR=$(GRADE_DIR)/views CHECKS_RUN=$(GRADE_DIR)/checks_run \
  CHECKS_WORK=$(CURDIR)/$(GRADE_DIR)/checks OFFSETS_LIST=flow/clock_offsets_1200mhz.csv TIMING_MODELS_PREFIX=grade_1200mhz_ \
  SIGNOFF_CONFIG=signoff/raffia_dpd_1200mhz.toml

# Release 1.4 on its own layout, with its own offset list and release 1.0's constraints
GATED_LAYOUT = $(GATED_VARS) FINAL_LAYOUT=timing_eco VIEWS_DIR=$(GATED_DIR)/views CHECKS_RUN=$(GATED_DIR)/checks_run \
  CHECKS_WORK=$(CURDIR)/$(GATED_DIR)/checks OFFSETS_LIST=flow/clock_offsets_gated_tables.csv \
  TIMING_MODELS_PREFIX=gated_tables_ SIGNOFF_CONFIG=signoff/raffia_dpd_gated_tables.toml

# Release 1.5 on its own layout, with its own offset list and release 1.0's constraints
COMPACT_LAYOUT = $(COMPACT_VARS) FINAL_LAYOUT=compact_eco VIEWS_DIR=$(COMPACT_DIR)/views CHECKS_RUN=$(COMPACT_DIR)/checks_run \
  CHECKS_WORK=$(CURDIR)/$(COMPACT_DIR)/checks OFFSETS_LIST=flow/clock_offsets_compact.csv \
  TIMING_MODELS_PREFIX=compact_ SIGNOFF_CONFIG=signoff/raffia_dpd_compact.toml

.PHONY: trap-decay-views trap-decay-checks spare-cells-views spare-cells-checks trap-readback-views trap-readback-checks
.PHONY: grade-views grade-checks gated-views gated-checks compact-views compact-checks
.PHONY: signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.2.1
trap-decay-views: trap-decay-eco
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(TRAP_LAYOUT)

trap-decay-checks: trap-decay-eco
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(TRAP_LAYOUT)

spare-cells-views: spare-cells
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(SPARE_LAYOUT)

spare-cells-checks: spare-cells
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(SPARE_LAYOUT)

trap-readback-views: trap-readback-eco
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(READBACK_LAYOUT)

trap-readback-checks: trap-readback-eco
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(READBACK_LAYOUT)

grade-views: grade-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(GRADE_LAYOUT)

grade-checks: grade-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(GRADE_LAYOUT)

gated-views: gated-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(GATED_LAYOUT)

gated-checks: gated-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(GATED_LAYOUT)

compact-views: compact-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views $(COMPACT_LAYOUT)

compact-checks: compact-layout
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks $(COMPACT_LAYOUT)

# Whole sign-off from a clean checkout
# Each release has a build target (its layout, views, own checks and stand-ins) and a run target
# (the command alone), and signoff-release-X does both. Releases 1.0 to 1.2.1 build in turn, each
# on the layout of the one before, and each one's command starts in the background as soon as its
# build is done. The 1.2 GHz grade and release 1.4 depend on none of them and build and sign off
# beside them from the start. Release 1.2.1's own checks include release 1.1's bench on both routed
# netlists, and the drop-in checks compare the grade's and release 1.4's abstracts with release
# 1.2.1's once they are built.
# A failure of one release does not keep the others from running, and each gives its own verdict.
# The scan shift runs follow. The target fails unless every release's verdict is SIGNOFF PASS and the
# drop-in, abutment and scan shift checks pass.
SIGNOFF_JOBS       ?= 3
# Views and own checks of one layout run this many sessions at a time, of up to four threads each.
PARALLEL_JOBS      ?= 2
GRADE_SIGNOFF_JOBS ?= 4
GATED_SIGNOFF_JOBS ?= 3
COMPACT_SIGNOFF_JOBS ?= 3
RELEASE_LOGS       := build/logs

release_config_1.0   := $(SIGNOFF_CONFIG)
release_config_1.1   := signoff/raffia_dpd_trap_decay.toml
release_config_1.2   := signoff/raffia_dpd_spare_cells.toml
release_config_1.2.1 := signoff/raffia_dpd_trap_readback.toml
release_config_1.3   := signoff/raffia_dpd_1200mhz.toml
release_jobs_1.3     := $(GRADE_SIGNOFF_JOBS)
release_config_1.4   := signoff/raffia_dpd_gated_tables.toml
release_jobs_1.4     := $(GATED_SIGNOFF_JOBS)
release_config_1.5   := signoff/raffia_dpd_compact.toml
release_jobs_1.5     := $(COMPACT_SIGNOFF_JOBS)
releases_1ghz        := 1.0 1.1 1.2 1.2.1
releases_alone       := 1.3
releases_tables      := 1.4 1.5
releases_apart       := $(releases_alone) $(releases_tables)

.PHONY: $(foreach release,$(releases_1ghz) $(releases_apart),release-$(release)-build release-$(release)-run signoff-release-$(release))
.PHONY: grade-drop-in grade-overflow gated-drop-in gated-overflow compact-edges compact-overflow

release-1.0-build: eco
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target views
	@$(MAKE) --no-print-directory -j$(PARALLEL_JOBS) --output-sync=target checks
	@$(MAKE) --no-print-directory timing-models-selftest eco-closed
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=eco

release-1.1-build: trap-decay-views trap-decay-checks trap-decay-netlist-difference trap-decay-equivalence
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=trap_decay

release-1.2-build: spare-cells-views spare-cells-checks
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=spare_cells

release-1.2.1-build: trap-readback-views trap-readback-checks trap-readback-bench-netlist bench-netlist-selftest
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=trap_readback

release-1.3-build: grade-views grade-checks grade-overflow

grade-overflow: grade-layout
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=timing_eco OVERFLOW_WORK=$(GRADE_DIR)/overflow \
	  $(GRADE_VARS)

# The grade's abstract against release 1.2.1's: outline, pins, places and the M9 supply straps
grade-drop-in: grade-views trap-readback-views
	$(PYTHON) checks/drop_in.py $(TRAP_READBACK_DIR)/views/raffia_dpd.lef $(GRADE_DIR)/views/raffia_dpd.lef

# Release 1.4: its layout's views and own checks, the lockstep run's long form against release
# 1.2.1's RTL, the edge counts on the RTL and the final netlist, and the overflow
release-1.4-build: gated-views gated-checks gated-lockstep-long gated-edges gated-overflow

gated-overflow: gated-layout
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=timing_eco OVERFLOW_WORK=$(GATED_DIR)/overflow \
	  $(GATED_VARS)

gated-drop-in: gated-views trap-readback-views
	$(PYTHON) checks/drop_in.py $(TRAP_READBACK_DIR)/views/raffia_dpd.lef $(GATED_DIR)/views/raffia_dpd.lef

# Release 1.5: its layout's views and own checks, the edge counts on its final netlist and the
# overflow
release-1.5-build: compact-views compact-checks compact-edges compact-overflow

# In a work folder of its own, since release 1.4's count runs beside it in the whole sign-off
compact-edges: compact-layout
	CHECKS_WORK=$(CURDIR)/$(COMPACT_DIR)/checks sh checks/gated_edges.sh --netlist $(COMPACT_RESULTS)/compact_eco/6_final.v

compact-overflow: compact-layout
	@$(MAKE) --no-print-directory overflow column-demand OVERFLOW_VARIANT=compact_eco OVERFLOW_WORK=$(COMPACT_DIR)/overflow \
	  $(COMPACT_VARS)

# Release 1.5's abstract against release 1.4's: height, rows, sites and pins, the east pins on the
# new east edge
.PHONY: compact-abutment
compact-abutment: compact-views gated-views
	$(PYTHON) checks/abutment.py $(GATED_DIR)/views/raffia_dpd.lef $(GATED_RESULTS)/timing_eco/6_final.def \
	  $(COMPACT_DIR)/views/raffia_dpd.lef $(COMPACT_RESULTS)/compact_eco/6_final.def

define release_targets
release-$(1)-run:
	signoff run $$(release_config_$(1)) -j $$(or $$(release_jobs_$(1)),$$(SIGNOFF_JOBS))

signoff-release-$(1): release-$(1)-build
	@$$(MAKE) --no-print-directory release-$(1)-run
endef
$(foreach release,$(releases_1ghz) $(releases_apart),$(eval $(call release_targets,$(release))))

# The patched source copies are made before any release starts. The drop-in checks need release
# 1.2.1's views as well, so they run once every build is done. Releases 1.4 and 1.5 share one
# synthesis, which runs once before either starts.
signoff:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/*.status
	@$(MAKE) --no-print-directory sources
	@run() { name=$$1; shift; "$$@" > $(RELEASE_LOGS)/$$name.log 2>&1; echo $$? > $(RELEASE_LOGS)/$$name.status; }; \
	for release in $(releases_alone); do \
	  echo "signoff: release $$release builds and signs off beside releases 1.0 to 1.2.1, logs in $(RELEASE_LOGS)"; \
	  run release-$$release $(MAKE) --no-print-directory signoff-release-$$release & \
	done; \
	{ if run tables-synth $(MAKE) --no-print-directory gated-synth; then \
	    for release in $(releases_tables); do \
	      echo "signoff: release $$release builds and signs off beside releases 1.0 to 1.2.1, logs in $(RELEASE_LOGS)"; \
	      run release-$$release $(MAKE) --no-print-directory signoff-release-$$release & \
	    done; \
	    wait; \
	  else \
	    for release in $(releases_tables); do echo 1 > $(RELEASE_LOGS)/release-$$release.status; done; \
	  fi; } & \
	for release in $(releases_1ghz); do \
	  echo "signoff: release $$release builds"; \
	  if run release-$$release-build $(MAKE) --no-print-directory release-$$release-build; then \
	    echo "signoff: release $$release signs off in the background"; \
	    run release-$$release $(MAKE) --no-print-directory release-$$release-run & \
	  else \
	    echo 1 > $(RELEASE_LOGS)/release-$$release.status; \
	  fi; \
	done; \
	wait; \
	run grade-drop-in $(MAKE) --no-print-directory grade-drop-in; \
	run gated-drop-in $(MAKE) --no-print-directory gated-drop-in; \
	run compact-abutment $(MAKE) --no-print-directory compact-abutment; \
	run shift-runs $(MAKE) --no-print-directory shift-runs; \
	for name in $(addprefix release-,$(releases_1ghz) $(releases_apart)) grade-drop-in gated-drop-in compact-abutment shift-runs; do \
	  code=$$(cat $(RELEASE_LOGS)/$$name.status 2>/dev/null || echo none); \
	  verdict=$$(grep -h -E '^(SIGNOFF|drop_in:|abutment:|shift_runs:) ' $(RELEASE_LOGS)/$$name.log 2>/dev/null | tail -n 1); \
	  if [ -z "$$verdict" ]; then verdict="no verdict: build failed, see $(RELEASE_LOGS)/$$name-build.log"; fi; \
	  printf '%-14s exit %-4s %s\n' $$name $$code "$$verdict"; \
	done | tee $(RELEASE_LOGS)/summary.txt; \
	! grep -qv -E ' exit 0 +(SIGNOFF PASS |drop_in: PASS|abutment: PASS|shift_runs: PASS)' $(RELEASE_LOGS)/summary.txt

clean:
	rm -rf build/*
