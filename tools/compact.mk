# Release 1.5, the compact outline, with laypnr
#
# Release 1.4's synthesized netlist is laid out anew in the shorter outline of flow/config_compact.mk,
# in build/compact. The flow runs in a make of its own, given the release's folders and layout
# settings; the constraints are release 1.0's.

COMPACT_DIR     := build/compact
COMPACT_FLOW    := $(CURDIR)/$(COMPACT_DIR)/flow
COMPACT_RESULTS := $(COMPACT_FLOW)/results/asap7/raffia_dpd

COMPACT_VARS = COMPACT=outline FLOW_WORK=$(COMPACT_FLOW) FLOW_CONFIG=$(CURDIR)/flow/config_compact.mk \
  SYNTH_DIR=$(GATED_SYNTH_DIR) design_files="$(gated_design_files)"

.PHONY: compact-pins compact-floorplan compact-place compact-cts compact-grt compact-route compact-final
.PHONY: compact-place-report compact-placed-def compact-stage-report compact-stage-classes compact-columns
.PHONY: compact-layout compact-layout-stage

# Release 1.4's pin list with the east pins on the new east edge, rewritten only when it changes
compact-pins:
	@mkdir -p $(COMPACT_DIR)
	@$(PYTHON) flow/pin_places_moved.py flow/pin_places.csv flow/config_compact.mk $(COMPACT_DIR)/pin_places.csv.new
	@if cmp -s $(COMPACT_DIR)/pin_places.csv.new $(COMPACT_DIR)/pin_places.csv; then \
	  rm $(COMPACT_DIR)/pin_places.csv.new; else mv $(COMPACT_DIR)/pin_places.csv.new $(COMPACT_DIR)/pin_places.csv; fi

compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-place-report \
compact-placed-def compact-stage-report compact-stage-classes compact-columns: compact-%: gated-sources compact-pins
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# The timing round after routing, as a flow variant beside the flow's own. The spare groups are in
# the layout from the floorplan on, so no spare stage runs.
compact_layout_inputs = $(layout_results)/base/6_final.odb $(layout_results)/base/6_final.spef \
  flow/eco.tcl flow/config.mk flow/config_gated_tables.mk flow/config_compact.mk tools/eco.mk tools/eco_wiring.tcl \
  tools/compact.mk $(wildcard constraints/*.sdc) constraints/layout/raffia_dpd_layout.sdc

compact-layout: compact-final
	@$(MAKE) --no-print-directory compact-layout-stage $(COMPACT_VARS)

$(FLOW_WORK)/stamps/compact_layout.sha256: FORCE
	$(call refresh_stamp,$(compact_layout_inputs),$(eco_version) $(ECO_SETTINGS))

$(layout_results)/compact_eco/6_final.gds: $(FLOW_WORK)/stamps/compact_layout.sha256
	$(call eco_round,compact_eco,$(layout_results)/base/6_final.odb,$(layout_results)/base/6_final.spef)

compact-layout-stage: $(layout_results)/compact_eco/6_final.gds
