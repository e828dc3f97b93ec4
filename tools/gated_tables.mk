# Release 1.4, gated table clocks, with gatesyn and laypnr
#
# Release 1.2.1's sources, with release 1.4's RTL patch applied after its patches, are synthesized
# and laid out at 1 GHz with release 1.0's settings in build/gated_tables. The flow runs in a make of
# its own, given the release's folders and layout settings; the constraints are release 1.0's.

GATED_DIR       := build/gated_tables
GATED_SRC       := $(GATED_DIR)/src
GATED_SYNTH_DIR := $(GATED_DIR)/synth
GATED_FLOW      := $(CURDIR)/$(GATED_DIR)/flow
GATED_RESULTS   := $(GATED_FLOW)/results/asap7/raffia_dpd
gated_patches   := $(readback_patches) $(sort $(wildcard eco/gated_tables_*.patch))
gated_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/gated_tables_design.json"))["files"]))')

GATED_VARS = GATED=tables FLOW_WORK=$(GATED_FLOW) FLOW_CONFIG=$(CURDIR)/flow/config_gated_tables.mk \
  SYNTH_DIR=$(GATED_SYNTH_DIR) design_files="$(gated_design_files)"

.PHONY: gated-sources gated-synth gated-floorplan gated-place gated-cts gated-grt gated-route gated-final
.PHONY: gated-place-report gated-placed-def gated-stage-report gated-stage-classes gated-layout

$(GATED_DIR)/sources.sha256: FORCE
	$(call refresh_stamp,$(gated_patches) $(readback_shift_patches) $(shell find $(trap_copied) -type f | sort) eco/gated_tables_design.json,$(trap_copied))

# Release 1.1's and 1.2.1's patches first, then release 1.4's, each in name order, and release 1.2.1's
# assertion mend and scan shift run last
$(GATED_SRC)/done: $(GATED_DIR)/sources.sha256
	@rm -rf $(GATED_SRC) && mkdir -p $(GATED_SRC)
	@cp -r $(trap_copied) $(GATED_SRC)/
	@for file in $(gated_patches) $(readback_shift_patches); do \
	  patch -s -p1 -d $(GATED_SRC) --no-backup-if-mismatch < $$file || { echo "gated-tables: $$file does not apply"; exit 1; }; \
	  echo "gated-tables: applied $$file"; \
	done
	@touch $@

gated-sources: $(GATED_SRC)/done

gated-synth: gated-sources
	@$(MAKE) --no-print-directory synth $(GATED_VARS)

gated-floorplan gated-place gated-cts gated-grt gated-route gated-final gated-place-report gated-placed-def \
gated-stage-report gated-stage-classes: gated-%: gated-sources
	@$(MAKE) --no-print-directory $* $(GATED_VARS)

# Spare groups and the timing round after routing, by the grade's stage in the release's flow folder
gated-layout: gated-final
	@$(MAKE) --no-print-directory grade-layout-stage $(GATED_VARS)
