# Synthesis with gatesyn and equivalence with eqcheck

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/raffia_dpd_flow.sdc
SYNTH_PARAMS ?=
PYTHON ?= python3

design_value = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
design_files ?= $(call design_value,files)
design_includes ?= $(call design_value,inc)

# Slow corner libraries, standard cells first since the first sets the units
asap7 := $(FLOW_HOME)/platforms/asap7
asap7_lib := $(asap7)/lib/NLDM
synth_libs := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                $(firstword $(wildcard $(asap7_lib)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
synth_libs += $(asap7_lib)/fakeregfile_64x64.lib
synth_lefs := $(asap7)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(asap7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(asap7)/lef/fakeregfile_64x64.lef

synth_sources := $(design_files) $(foreach dir,$(design_includes),$(wildcard $(dir)/*))
synth_constraints := $(wildcard constraints/*.sdc)

# A stage reruns when the content of its inputs changes, whatever their dates. Each stamp holds the
# hashes of the inputs and the settings, and is rewritten only when these differ.
# Each make writes its own copy and renames it into place, since the CI streams may refresh one
# stamp at the same time.
define refresh_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: synth synth-units equivalence equivalence-placed FORCE
FORCE:

synth: $(SYNTH_DIR)/raffia_dpd.v

# Release 1.0's files come from its patched copy, which is made first.
$(SYNTH_DIR)/inputs.sha256: FORCE $(if $(filter $(BASE_SRC)/%,$(design_files)),$(BASE_SRC)/done)
	$(call refresh_stamp,$(synth_sources) $(synth_constraints) tools/synth.tcl $(synth_libs) $(synth_lefs),$(SYNTH_PARAMS) $(shell gatesyn --version))

$(SYNTH_DIR)/raffia_dpd.v: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(design_files)" || { echo "design.json lists no files"; exit 1; }
	gatesyn tools/synth.tcl -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(synth_libs)) $(addprefix -lef ,$(synth_lefs)) $(addprefix -param ,$(SYNTH_PARAMS)) \
	  $(design_files) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.txt

# Cells and area by unit, from a run that keeps the datapath's units apart, for sizing the bands
# of the floorplan. Its netlist serves nothing else.
synth_units := dpd_magnitude dpd_trap_state dpd_index_history dpd_sample_history dpd_config_pipeline \
               dpd_lag_select dpd_table_address dpd_interpolate dpd_complex_multiply dpd_branch_sum \
               dpd_round_saturate dpd_apb_regs dpd_config_sync

synth-units:
	@mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl -out $(SYNTH_DIR)/units -sdc $(SYNTH_SDC) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(synth_libs)) $(addprefix -lef ,$(synth_lefs)) $(addprefix -param ,$(SYNTH_PARAMS)) \
	  $(addprefix -keep ,$(synth_units)) $(design_files) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units/cells.txt

# Equivalence
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below. Scan outputs of a stitched netlist leave both sides, and
# scan_en is held low. The stages of synthesis guide the search for its own netlist only. Where
# the reference holds an x (a select past its last entry, say), the netlist may take any value there.
EQ_NETLIST ?= $(SYNTH_DIR)/raffia_dpd.v
EQ_DIR ?= $(SYNTH_DIR)/eqcheck/$(notdir $(basename $(EQ_NETLIST)))
EQ_WALL_S ?= 3600
eq_stitched := $(if $(filter $(SYNTH_DIR)/raffia_dpd.v,$(EQ_NETLIST)),,yes)
eq_hints := $(if $(eq_stitched),,$(SYNTH_DIR)/stages)

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call refresh_stamp,$(EQ_NETLIST) $(synth_sources) tools/synth.mk tools/without_port.py $(synth_libs),$(SYNTH_PARAMS) $(EQ_WALL_S) $(shell eqcheck --version))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top raffia_dpd $(addprefix --lib ,$(synth_libs)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	  $(if $(eq_stitched),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(design_files) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(if $(eq_stitched),$(PYTHON) tools/without_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v,cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
	$(if $(eq_hints),cp -r $(eq_hints) $(EQ_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'raffia_dpd'"; \
	  echo "verilog_design2_top: 'raffia_dpd'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(synth_libs),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_dpd', 'pclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(eq_hints),echo "hints: ['in/stages']";) \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml
	cd -P $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status"; exit 1; fi
	touch $@

# The placed netlist of the flow, written anew from its database, since the flow's own rule for it
# has no prerequisites and keeps an old file
equivalence-placed: place
	@rm -f $(FLOW_RESULTS)/3_place.odb.v
	@$(ORFS) 3_place.odb.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(FLOW_RESULTS)/3_place.odb.v \
	  $(if $(GRADE),$(GRADE_VARS))$(if $(GATED),$(GATED_VARS))$(if $(COMPACT),$(COMPACT_VARS) EQ_DIR=$(COMPACT_DIR)/eqcheck/3_place.odb)

comma := ,
