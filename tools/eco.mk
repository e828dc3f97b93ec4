# Timing ECO with laypnr in OpenROAD-flow-scripts

ECO_THREADS ?= 4
ECO_WORK    := build/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/raffia_dpd/eco
eco_folder   = $(FLOW_WORK)/$(1)/asap7/raffia_dpd/$(2)
eco_version := $(shell $(PNR_EXE) --version 2>/dev/null)

# laypnr's hold repair also pads ends that meet the hold margin narrowly, against coupling and
# variation. The round mends only the ends that miss, so that a closed block comes back as it was.
# laypnr's own wiring check counts the opens and dead ends that the round leaves.
ECO_SETTINGS := NUM_CORES=$(ECO_THREADS) ECO_REPAIR_TIMING_ARGS=-hold_missed_only \
  ECO_WIRING_TCL=$(CURDIR)/tools/eco_wiring.tcl

# One round from a routed database into a flow variant, then its GDS. Outputs of an earlier
# round are removed first, so that a failed round leaves none behind.
# $(1) variant, $(2) start database, $(3) its parasitics
define eco_round
	@mkdir -p $(call eco_folder,logs,$(1))
	@rm -f $(call eco_folder,results,$(1))/6_final.*
	@echo "eco: round on $(2), log in $(call eco_folder,logs,$(1))/6_eco.log"
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_START_DB=$(abspath $(2)) ECO_START_SPEF=$(abspath $(3)) > /dev/null 2>&1; \
	  status=$$?; grep '^eco:' $(call eco_folder,logs,$(1))/6_eco.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(call eco_folder,logs,$(1))/6_eco.log; exit 1; fi
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=$(1) do-gds > /dev/null 2>&1 \
	  || { tail -20 $(call eco_folder,logs,$(1))/6_1_merge.log; exit 1; }
	@echo "eco: wrote $(call eco_folder,results,$(1))/6_final.{odb,def,v,spef,gds}"
endef

.PHONY: eco eco-planted

# The round on the flow's final layout, rerun when its inputs change
eco_inputs := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/eco.tcl flow/config.mk \
              tools/eco.mk tools/eco_wiring.tcl $(wildcard constraints/*.sdc)

$(ECO_WORK)/inputs.sha256: FORCE | final
	$(call refresh_stamp,$(eco_inputs),$(eco_version) $(ECO_SETTINGS))

$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/inputs.sha256
	$(call eco_round,eco,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef)

eco: $(ECO_RESULTS)/6_final.gds
	@$(PYTHON) checks/eco_unchanged.py $(call eco_folder,reports,eco)/6_eco_summary.txt $(FLOW_RESULTS) $(ECO_RESULTS)

# The round on a copy with a deliberate violation, which it must mend
# The copy keeps its wires, so the flow's extraction still serves it.
planted_log := $(call eco_folder,logs,eco_planted)/6_plant.log

eco-planted: | final
	@mkdir -p $(ECO_WORK) $(dir $(planted_log))
	@$(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco_planted run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/eco/plant_violation.tcl RUN_LOG_NAME_STEM=6_plant \
	  PLANT_START_DB=$(FLOW_RESULTS)/6_final.odb PLANT_START_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  PLANT_SETUP_PATHS=1 PLANT_HOLD_PATHS=6 PLANT_DB=$(abspath $(ECO_WORK))/planted.odb > /dev/null 2>&1 \
	  || { tail -5 $(planted_log); exit 1; }
	@grep '^plant:' $(planted_log) | grep -v ' to '
	$(call eco_round,eco_planted,$(ECO_WORK)/planted.odb,$(FLOW_RESULTS)/6_final.spef)
	@awk '$$1 == "start_misses" && $$2 > 0 {found = 1} END {exit !found}' \
	  $(call eco_folder,reports,eco_planted)/6_eco_summary.txt \
	  || { echo "eco-planted: FAIL, the planted copy missed nothing"; exit 1; }
	@echo "eco-planted: PASS, the round mended the planted violation"
