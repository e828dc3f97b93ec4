# Release 1.1 functional ECO with laypnr, then release 1.0's timing round
#
# The difference of the two synthesized netlists is proved with ABC, and the round that copies the
# changed cones into release 1.0's routed block runs in its own flow variant.

TRAP_ECO_WORK        := $(TRAP_DIR)/eco
TRAP_START_NETLIST   ?= build/synth/raffia_dpd.v
TRAP_PATCHED_NETLIST ?= $(TRAP_SYNTH_DIR)/raffia_dpd.v
TRAP_PATCH_VARIANT   ?= trap_decay_patch
TRAP_VARIANT         ?= trap_decay
TRAP_DIFFERENCE      := $(TRAP_ECO_WORK)/difference
trap_patch_results    = $(call eco_folder,results,$(TRAP_PATCH_VARIANT))
trap_patch_log        = $(call eco_folder,logs,$(TRAP_PATCH_VARIANT))/6_trap_decay.log
trap_results          = $(call eco_folder,results,$(TRAP_VARIANT))

# Chain table of the ECO netlist, which the scan shift check reads in place of the flow's log
TRAP_CHAINS           = $(call eco_folder,reports,$(TRAP_PATCH_VARIANT))/6_trap_decay_chains.csv
abc_version           = $(shell yosys-abc -c version 2>/dev/null | tail -1)

.PHONY: trap-decay-difference trap-decay-difference-selftest trap-decay-eco

# Difference, rerun when a netlist, the script or a library changes
$(TRAP_DIFFERENCE).sha256: FORCE | $(TRAP_START_NETLIST) trap-decay-synth
	$(call refresh_stamp,$(TRAP_START_NETLIST) $(TRAP_PATCHED_NETLIST) eco/netlist_difference.py $(synth_libs),$(abc_version))

$(TRAP_DIFFERENCE).tcl: $(TRAP_DIFFERENCE).sha256
	@$(PYTHON) eco/netlist_difference.py $(TRAP_START_NETLIST) $(TRAP_PATCHED_NETLIST) $(addprefix --lib ,$(synth_libs)) \
	  --json $(TRAP_DIFFERENCE).json --tcl $@.new > $(TRAP_DIFFERENCE).log 2>&1 \
	  || { rm -f $@.new; tail -5 $(TRAP_DIFFERENCE).log; exit 1; }
	@mv $@.new $@
	@grep -v ' equal ' $(TRAP_DIFFERENCE).log

trap-decay-difference: $(TRAP_DIFFERENCE).tcl

# The difference on its own cases: none between a netlist and itself, and exactly the endpoints
# behind one changed gate
trap-decay-difference-selftest:
	@mkdir -p $(TRAP_ECO_WORK)/selftest
	$(PYTHON) tests/cases/trap_decay/difference_selftest.py $(TRAP_ECO_WORK)/selftest $(addprefix --lib ,$(synth_libs))

# Functional round into its own variant, then the timing round and the GDS
trap_eco_inputs := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(TRAP_DIFFERENCE).tcl \
                   eco/trap_decay_eco.tcl flow/eco.tcl flow/config.mk tools/eco.mk tools/eco_wiring.tcl \
                   tools/trap_decay_eco.mk $(wildcard constraints/*.sdc)

$(TRAP_ECO_WORK)/inputs.sha256: FORCE | $(TRAP_DIFFERENCE).tcl $(ECO_RESULTS)/6_final.gds
	$(call refresh_stamp,$(trap_eco_inputs),$(eco_version) $(ECO_SETTINGS) $(TRAP_PATCH_VARIANT) $(TRAP_VARIANT))

$(trap_results)/6_final.gds: $(TRAP_ECO_WORK)/inputs.sha256
	@mkdir -p $(dir $(trap_patch_log))
	@rm -f $(trap_patch_results)/6_final.*
	@echo "trap-decay-eco: functional round, log in $(trap_patch_log)"
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(TRAP_PATCH_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/trap_decay_eco.tcl \
	  RUN_LOG_NAME_STEM=6_trap_decay ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_START_SPEF=$(ECO_RESULTS)/6_final.spef \
	  TRAP_ECO_DIFFERENCE=$(abspath $(TRAP_DIFFERENCE).tcl) > /dev/null 2>&1; \
	  status=$$?; grep '^trap_decay_eco:' $(trap_patch_log) | grep -v ' chain '; \
	  if [ $$status -ne 0 ]; then tail -5 $(trap_patch_log); exit 1; fi
	$(call eco_round,$(TRAP_VARIANT),$(trap_patch_results)/6_final.odb,$(trap_patch_results)/6_final.spef)

trap-decay-eco: $(trap_results)/6_final.gds

# The ECO netlist against the patched RTL by eqcheck, and against the patched synthesis by the
# difference, which may find only the scan outputs changed, since the chains are stitched in layout
.PHONY: trap-decay-equivalence trap-decay-netlist-difference
trap-decay-equivalence: trap-decay-eco
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(trap_results)/6_final.v SYNTH_DIR=$(TRAP_SYNTH_DIR) \
	  design_files="$(trap_design_files)"

trap-decay-netlist-difference: trap-decay-eco
	@$(PYTHON) eco/netlist_difference.py $(TRAP_PATCHED_NETLIST) $(trap_results)/6_final.v $(addprefix --lib ,$(synth_libs)) \
	  --json $(TRAP_ECO_WORK)/netlist_difference.json --tcl $(TRAP_ECO_WORK)/netlist_difference.tcl \
	  > $(TRAP_ECO_WORK)/netlist_difference.log 2>&1 || { tail -5 $(TRAP_ECO_WORK)/netlist_difference.log; exit 1; }
	@grep -E '^difference: (endpoints|undecided_endpoints|changed_endpoints|new_registers|removed_registers) ' \
	  $(TRAP_ECO_WORK)/netlist_difference.log
	@if grep -E '^difference: (changed|undecided|removed|new register) ' $(TRAP_ECO_WORK)/netlist_difference.log \
	  | grep -qv '^difference: changed port:scan_out\['; then \
	  echo "trap-decay-netlist-difference: FAIL, the ECO netlist differs from the patched synthesis"; exit 1; fi
	@echo "trap-decay-netlist-difference: PASS, only the scan outputs differ"
