# Release 1.2.1's metal-only change with laypnr, on release 1.2's routed block
#
# The round binds the mapped cone to spares and rewires them in a flow variant of its own, and
# the flow's GDS step then merges that variant's layout. Release 1.0's timing round is not run,
# since its repair could add or resize cells.

READBACK_VARIANT   ?= trap_readback
readback_results    = $(call eco_folder,results,$(READBACK_VARIANT))
readback_logs       = $(call eco_folder,logs,$(READBACK_VARIANT))
readback_log        = $(readback_logs)/6_trap_readback.log

.PHONY: trap-readback-eco

readback_inputs := $(spare_results)/6_final.odb $(spare_results)/6_final.spef eco/trap_readback_eco.tcl \
                   eco/layout_state.tcl flow/config.mk tools/eco.mk tools/eco_wiring.tcl tools/trap_readback_layout.mk \
                   $(wildcard constraints/*.sdc)

$(TRAP_READBACK_DIR)/layout_inputs.sha256: FORCE | spare-cells trap-readback-difference
	$(call refresh_stamp,$(readback_inputs) $(READBACK_SPARE_MAP),$(eco_version) $(ECO_SETTINGS) $(READBACK_VARIANT))

$(readback_results)/6_final.gds: $(TRAP_READBACK_DIR)/layout_inputs.sha256
	@mkdir -p $(readback_logs)
	@rm -f $(readback_results)/6_final.*
	@echo "trap-readback-eco: metal-only round, log in $(readback_log)"
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(READBACK_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/trap_readback_eco.tcl \
	  RUN_LOG_NAME_STEM=6_trap_readback ECO_START_DB=$(spare_results)/6_final.odb \
	  ECO_START_SPEF=$(spare_results)/6_final.spef READBACK_SPARE_MAP=$(abspath $(READBACK_SPARE_MAP)) > /dev/null 2>&1; \
	  status=$$?; grep '^trap_readback_eco:' $(readback_log); \
	  if [ $$status -ne 0 ]; then tail -5 $(readback_log); exit 1; fi
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(READBACK_VARIANT) do-gds > /dev/null 2>&1 \
	  || { tail -20 $(readback_logs)/6_1_merge.log; exit 1; }
	@echo "trap-readback-eco: wrote $(readback_results)/6_final.{odb,def,v,spef,gds}"

trap-readback-eco: $(readback_results)/6_final.gds
