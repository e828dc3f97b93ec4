# The project's own checks on the final layout

CHECKS_RUN  := build/checks_run
FLOW_LOGS   := $(FLOW_WORK)/logs/asap7/raffia_dpd/base
cell_models := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Scan chains are stitched after the first global placement, whose log reports them
stitch_report := $(FLOW_LOGS)/3_1_place_gp_skip_io.log

check_names := floorplan_targets clock_offsets clock_tree hold_buffers vt_share trap_loop scan_shift four_state \
               four_state_netlist output_flops shift_timing timing_models

# $(1) check, $(2) command
# A check records its exit code and never stops the others, so that every verdict is collected.
define run_check
	@mkdir -p $(CHECKS_RUN)
	@echo "== $(1)"
	@$(2) > $(CHECKS_RUN)/$(1).log 2>&1; echo $$? > $(CHECKS_RUN)/$(1).status; cat $(CHECKS_RUN)/$(1).log
endef

.PHONY: checks output-flops shift-timing $(addprefix check-,$(check_names)) timing-models-selftest

checks: $(addprefix check-,$(check_names))
	@for name in $(check_names); do \
	  status=$$(cat $(CHECKS_RUN)/$$name.status 2>/dev/null || echo none); \
	  verdict=$$(tail -n 1 $(CHECKS_RUN)/$$name.log 2>/dev/null); \
	  printf '%-18s exit %-4s %s\n' $$name $$status "$$verdict"; \
	done > $(CHECKS_RUN)/summary.txt
	@echo "== summary ($(CHECKS_RUN)/summary.txt)"
	@cat $(CHECKS_RUN)/summary.txt
	@! grep -qv ' exit 0 ' $(CHECKS_RUN)/summary.txt

check-floorplan_targets: | $(FINAL_STEP)
	$(call run_check,floorplan_targets,$(PYTHON) checks/floorplan_targets.py $(FINAL_DEF) $(FLOW_CONFIG) --pending signoff/pending)

check-clock_offsets: offsets
	$(call run_check,clock_offsets,$(PYTHON) flow/compare_offsets.py $(OFFSETS_LIST) $(VIEWS_WORK)/clock_offsets.csv)

check-clock_tree: | $(FINAL_STEP)
	$(call run_check,clock_tree,$(PYTHON) checks/clock_tree.py $(FINAL_DEF) $(final_spef) \
	  --func-sdc $(CONSTRAINTS_DIR)/raffia_dpd_func.sdc --shift-sdc $(CONSTRAINTS_DIR)/raffia_dpd_shift.sdc \
	  --offsets $(OFFSETS_LIST))

check-hold_buffers: | $(FINAL_STEP)
	$(call run_check,hold_buffers,$(PYTHON) checks/hold_buffers.py $(FINAL_DEF))

check-vt_share: | $(FINAL_STEP)
	$(call run_check,vt_share,$(PYTHON) checks/vt_share.py $(FINAL_DEF))

check-trap_loop: | $(FINAL_STEP)
	$(call run_check,trap_loop,$(PYTHON) checks/trap_loop.py $(FINAL_DEF) $(final_spef) \
	  --sdc $(CONSTRAINTS_DIR)/raffia_dpd_func.sdc)

check-scan_shift: | $(FINAL_STEP)
	$(call run_check,scan_shift,$(PYTHON) checks/scan_shift.py $(FINAL_RESULTS)/6_final.v $(stitch_report) \
	  --model sim/fakeregfile_64x64.sv)

check-four_state:
	$(call run_check,four_state,sh checks/four_state.sh $(cell_models) sim/fakeregfile_64x64.sv $(design_files))

check-output_flops: synth
	$(call run_check,output_flops,$(PYTHON) checks/output_flops.py $(SYNTH_DIR)/raffia_dpd.v)

# Sample outputs straight from flops, on the synthesized netlist. Simulation cannot tell data zeroed
# after the output flops from data zeroed ahead of them, so this rule looks at the cells.
output-flops: synth
	$(PYTHON) checks/output_flops.py $(SYNTH_DIR)/raffia_dpd.v

check-shift_timing: synth
	$(call run_check,shift_timing,$(PYTHON) checks/shift_timing.py $(SYNTH_DIR)/raffia_dpd.v \
	  --sdc $(CONSTRAINTS_DIR)/raffia_dpd_shift.sdc)

# Hold paths of the shift mode on the synthesized netlist, long before the layout's sign-off
# times them. A case value on scan_en at the clock gates would leave the gated flops untimed.
shift-timing: synth
	$(PYTHON) checks/shift_timing.py $(SYNTH_DIR)/raffia_dpd.v --sdc $(CONSTRAINTS_DIR)/raffia_dpd_shift.sdc
check-four_state_netlist: | $(FINAL_STEP)
	$(call run_check,four_state_netlist,sh checks/four_state.sh --netlist $(FINAL_RESULTS)/6_final.v \
	  sim/fakeregfile_64x64.sv)

# A second layout names its open ports with a key prefix of its own
TIMING_MODELS_PREFIX ?=
check-timing_models: views
	$(call run_check,timing_models,$(PYTHON) checks/timing_models.py $(VIEWS_DIR) --pending signoff/pending \
	  --constraints $(CONSTRAINTS_DIR) \
	  $(if $(TIMING_MODELS_PREFIX),--key-prefix $(TIMING_MODELS_PREFIX)))

# The model check fails on a model with one arc moved by 10 ps, on the model before its reset
# arcs were measured and on the model before its APB arcs were corrected, and cannot run without
# its model
TIMING_MODELS_BAD := build/checks/timing_models_bad
timing-models-selftest: views
	@mkdir -p $(TIMING_MODELS_BAD)
	$(PYTHON) tests/cases/timing_models/shift_arc.py $(VIEWS_DIR)/raffia_dpd_func_ss.lib \
	  $(TIMING_MODELS_BAD)/raffia_dpd_func_ss.lib --pin 'cfr_i0[3]' --timing-type setup_rising --shift 10
	! $(PYTHON) checks/timing_models.py $(VIEWS_DIR) --models func_ss --tag moved \
	  --library func_ss=$(TIMING_MODELS_BAD)/raffia_dpd_func_ss.lib > $(TIMING_MODELS_BAD)/moved.log 2>&1
	grep -E '^timing_models func_ss: cfr_i0\[3\] setup .* -1?[0-9]\.[0-9]+ ps FAIL$$' $(TIMING_MODELS_BAD)/moved.log
	tail -n 1 $(TIMING_MODELS_BAD)/moved.log
	! $(PYTHON) checks/timing_models.py $(VIEWS_DIR) --models func_ss --tag propagated --pending signoff/pending \
	  --library func_ss=$(VIEWS_WORK)/model_func_ss_propagated.lib > $(TIMING_MODELS_BAD)/propagated.log 2>&1
	grep -E '^timing_models func_ss: rst_dpd_n setup .* \+[0-9]+\.[0-9]+ ps FAIL$$' $(TIMING_MODELS_BAD)/propagated.log
	! $(PYTHON) checks/timing_models.py $(VIEWS_DIR) --models func_ss --tag uncorrected --pending signoff/pending \
	  --library func_ss=$(VIEWS_WORK)/model_func_ss_reset.lib > $(TIMING_MODELS_BAD)/uncorrected.log 2>&1
	grep -E '^timing_models func_ss: apb_pwrite hold .* -[0-9]+\.[0-9]+ ps FAIL$$' $(TIMING_MODELS_BAD)/uncorrected.log
	$(PYTHON) checks/timing_models.py $(VIEWS_DIR) --models func_ss --tag missing \
	  --library func_ss=$(TIMING_MODELS_BAD)/missing.lib > $(TIMING_MODELS_BAD)/missing.log 2>&1; \
	  test $$? -eq 2 && tail -n 1 $(TIMING_MODELS_BAD)/missing.log

# Horizontal routing demand through each macro column, on the guides of the overflow measurement's
# fresh global route of the same layout
.PHONY: column-demand
column-demand:
	$(PYTHON) checks/column_demand.py $(OVERFLOW_START)/6_final.def $(OVERFLOW_WORK)/route.guide $(FLOW_CONFIG)
