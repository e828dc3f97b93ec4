# Global route overflow of a routed layout, with laypnr in OpenROAD-flow-scripts
#
# The incremental routes of the ECO rounds print no overflow. This routes a copy of a final
# database afresh in a flow variant of its own, so that nothing of the measured layout is written.

OVERFLOW_VARIANT ?= eco
OVERFLOW_START   ?= $(FLOW_WORK)/results/asap7/raffia_dpd/$(OVERFLOW_VARIANT)
OVERFLOW_WORK    ?= build/overflow/$(OVERFLOW_VARIANT)
overflow_flow     = overflow_$(OVERFLOW_VARIANT)
overflow_log      = $(FLOW_WORK)/logs/asap7/raffia_dpd/$(overflow_flow)/6_overflow.log

.PHONY: overflow
overflow:
	@test -f $(OVERFLOW_START)/6_final.odb || { echo "overflow: CANNOT RUN, no $(OVERFLOW_START)/6_final.odb"; exit 2; }
	@rm -rf $(OVERFLOW_WORK) && mkdir -p $(OVERFLOW_WORK) $(dir $(overflow_log))
	@cd $(OVERFLOW_START) && sha256sum 6_final.odb > $(abspath $(OVERFLOW_WORK))/start.sha256
	@cp $(OVERFLOW_START)/6_final.odb $(OVERFLOW_WORK)/
	@$(ORFS) FLOW_VARIANT=$(overflow_flow) run RUN_SCRIPT=$(CURDIR)/flow/route_overflow.tcl RUN_LOG_NAME_STEM=6_overflow \
	  OVERFLOW_LABEL=$(OVERFLOW_VARIANT) OVERFLOW_DB=$(abspath $(OVERFLOW_WORK))/6_final.odb \
	  OVERFLOW_REPORT=$(abspath $(OVERFLOW_WORK))/congestion.rpt \
	  > /dev/null 2>&1; \
	  status=$$?; grep '^overflow:' $(overflow_log); \
	  if [ $$status -ne 0 ] || ! grep -q '^overflow: $(OVERFLOW_VARIANT) total [0-9]' $(overflow_log); then \
	    tail -5 $(overflow_log); echo "overflow: FAIL, no figure for $(OVERFLOW_VARIANT)"; exit 1; fi
	@cd $(OVERFLOW_START) && sha256sum --check --quiet $(abspath $(OVERFLOW_WORK))/start.sha256 \
	  || { echo "overflow: FAIL, $(OVERFLOW_START)/6_final.odb changed during the measurement"; exit 1; }
	@echo "overflow: $(OVERFLOW_START)/6_final.odb unchanged, sha256 $$(cut -c1-16 $(OVERFLOW_WORK)/start.sha256)"
