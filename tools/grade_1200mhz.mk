# Release 1.3, the 1.2 GHz grade, with gatesyn and laypnr
#
# Release 1.2.1's sources, with the grade's own RTL patches applied after its patches, are
# synthesized and laid out at 0.833 ns in build/grade_1200mhz. The flow runs in a make of its own,
# given the grade's folders, layout settings and constraints.

GRADE_DIR       := build/grade_1200mhz
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW      := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS   := $(GRADE_FLOW)/results/asap7/raffia_dpd
grade_patches   := $(readback_patches) $(sort $(wildcard grade_1200mhz/rtl_*.patch))
grade_constraints := $(sort $(wildcard constraints/grade_1200mhz/*.sdc))
grade_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("grade_1200mhz/design.json"))["files"]))')

GRADE_VARS = GRADE=1200mhz FLOW_WORK=$(GRADE_FLOW) FLOW_CONFIG=$(CURDIR)/flow/config_1200mhz.mk \
  FLOW_SDC_FILES="$(grade_constraints)" CONSTRAINTS_DIR=constraints/grade_1200mhz \
  SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=constraints/grade_1200mhz/raffia_dpd_flow.sdc \
  synth_constraints="$(grade_constraints)" design_files="$(grade_design_files)"

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-place-report
.PHONY: grade-placed-def grade-stage-report grade-stage-classes grade-crossings grade-columns

$(GRADE_DIR)/sources.sha256: FORCE
	$(call refresh_stamp,$(grade_patches) $(readback_shift_patches) $(shell find $(trap_copied) -type f | sort) grade_1200mhz/design.json,$(trap_copied))

# Release 1.1's and 1.2.1's patches first, then the grade's, each in name order, and release 1.2.1's
# assertion mend and scan shift run last
$(GRADE_SRC)/done: $(GRADE_DIR)/sources.sha256
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r $(trap_copied) $(GRADE_SRC)/
	@for file in $(grade_patches) $(readback_shift_patches); do \
	  patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$file || { echo "grade: $$file does not apply"; exit 1; }; \
	  echo "grade: applied $$file"; \
	done
	@touch $@

grade-sources: $(GRADE_SRC)/done

grade-synth: grade-sources
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-place-report grade-placed-def grade-stage-report grade-stage-classes \
grade-crossings grade-columns: grade-%: grade-sources
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's layout after routing: release 1.2's spare groups by the same stage, then release
# 1.0's timing round, each a flow variant beside the flow's own. They run in the grade's make, so
# that a trial in another flow folder can run them too.
layout_results = $(FLOW_WORK)/results/asap7/raffia_dpd
layout_logs    = $(FLOW_WORK)/logs/asap7/raffia_dpd
grade_layout_inputs = $(layout_results)/base/6_final.odb $(layout_results)/base/6_final.spef eco/spare_cells.tcl \
  eco/layout_state.tcl flow/eco.tcl flow/config.mk flow/config_1200mhz.mk tools/eco.mk tools/eco_wiring.tcl \
  tools/grade_1200mhz.mk $(grade_constraints)

.PHONY: grade-layout grade-layout-stage

grade-layout: grade-final
	@$(MAKE) --no-print-directory grade-layout-stage $(GRADE_VARS)

$(FLOW_WORK)/stamps/layout.sha256: FORCE
	$(call refresh_stamp,$(grade_layout_inputs),$(eco_version) $(ECO_SETTINGS))

$(layout_results)/timing_eco/6_final.gds: $(FLOW_WORK)/stamps/layout.sha256
	@mkdir -p $(layout_logs)/spares
	@rm -f $(layout_results)/spares/6_final.*
	@echo "grade: spare groups and ties, log in $(layout_logs)/spares/6_spare_cells.log"
	@$(ORFS) $(ECO_SETTINGS) FLOW_VARIANT=spares run RUN_SCRIPT=$(CURDIR)/eco/spare_cells.tcl \
	  RUN_LOG_NAME_STEM=6_spare_cells SPARE_START_DB=$(layout_results)/base/6_final.odb \
	  SPARE_START_SPEF=$(layout_results)/base/6_final.spef > /dev/null 2>&1; \
	  status=$$?; grep '^spare_cells:' $(layout_logs)/spares/6_spare_cells.log | grep -v 'left out, on'; \
	  if [ $$status -ne 0 ]; then tail -5 $(layout_logs)/spares/6_spare_cells.log; exit 1; fi
	$(call eco_round,timing_eco,$(layout_results)/spares/6_final.odb,$(layout_results)/spares/6_final.spef)

grade-layout-stage: $(layout_results)/timing_eco/6_final.gds
