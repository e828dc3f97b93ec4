# Release 1.2: spare cells in release 1.1's routed block with laypnr, then release 1.0's timing round
#
# The stage places the groups and routes their ties in a flow variant of its own. The timing round
# that follows mends only ends that miss, so on a layout that meets timing it adds nothing.

SPARE_DIR           := build/spare_cells
SPARE_PLACE_VARIANT ?= spare_cells_place
SPARE_VARIANT       ?= spare_cells
spare_place_results  = $(call eco_folder,results,$(SPARE_PLACE_VARIANT))
spare_place_log      = $(call eco_folder,logs,$(SPARE_PLACE_VARIANT))/6_spare_cells.log
spare_results        = $(call eco_folder,results,$(SPARE_VARIANT))

.PHONY: spare-cells

spare_inputs := $(trap_results)/6_final.odb $(trap_results)/6_final.spef eco/spare_cells.tcl eco/layout_state.tcl \
                flow/eco.tcl flow/config.mk tools/eco.mk tools/eco_wiring.tcl tools/spare_cells.mk \
                $(wildcard constraints/*.sdc)

$(SPARE_DIR)/inputs.sha256: FORCE | trap-decay-eco
	$(call refresh_stamp,$(spare_inputs),$(eco_version) $(ECO_SETTINGS) $(SPARE_PLACE_VARIANT) $(SPARE_VARIANT))

$(spare_results)/6_final.gds: $(SPARE_DIR)/inputs.sha256
	@mkdir -p $(dir $(spare_place_log))
	@rm -f $(spare_place_results)/6_final.*
	@echo "spare-cells: groups and ties, log in $(spare_place_log)"
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(SPARE_PLACE_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/spare_cells.tcl \
	  RUN_LOG_NAME_STEM=6_spare_cells SPARE_START_DB=$(trap_results)/6_final.odb \
	  SPARE_START_SPEF=$(trap_results)/6_final.spef > /dev/null 2>&1; \
	  status=$$?; grep '^spare_cells:' $(spare_place_log) | grep -v 'left out, on'; \
	  if [ $$status -ne 0 ]; then tail -5 $(spare_place_log); exit 1; fi
	$(call eco_round,$(SPARE_VARIANT),$(spare_place_results)/6_final.odb,$(spare_place_results)/6_final.spef)

spare-cells: $(spare_results)/6_final.gds
