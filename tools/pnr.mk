# Layout with laypnr in OpenROAD-flow-scripts

PNR_EXE      ?= /usr/local/bin/laypnr
PNR_THREADS  ?= 4
# A speed grade gives its own flow folder, layout settings, netlist and constraints.
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
FLOW_SDC_FILES ?= $(wildcard constraints/*.sdc)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/raffia_dpd/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_VARS    := $(FLOW_WORK)/objects/asap7/raffia_dpd/base/vars.sh

# Clock tree of BUFx12f at the root and buffers only below it. The tree
# builder spends skew on timing unless -max_skew bounds it.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -no_inverters \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -max_skew 40

PNR_SETTINGS := CTS_ARGS='$(CTS_ARGS)' PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/clock_trunk.tcl

ORFS := env PRESERVE_PATHS=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) $(PNR_SETTINGS) $(PNR_OVERRIDES)

.PHONY: flow-vars
flow-vars:
	@$(ORFS) vars >/dev/null

comma := ,

# A stage runs again only when the digest of what it reads changes, dates
# aside: the previous stage's digest, its flow variables and the files that
# they name. A stage that runs clears the stamps of the stages after it.
# $(1) stage, $(2) previous stage, $(3) flow variable stages, $(4) commands,
# $(5) result, $(6) stages after it, $(7) further inputs
define flow_stage
.PHONY: $(1)
$(1): $(2) flow-vars
	@digest=$$$$(python3 flow/stage_digest.py $(3) $(FLOW_VARS) $(if $(2),$(FLOW_STAMPS)/$(2).done,-) $(7)) && \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$$$digest" = "$$$$(cat $(FLOW_STAMPS)/$(1).done 2>/dev/null)" ]; then \
	  echo "$(1): unchanged, $(5) kept"; \
	else \
	  rm -f $(foreach later,$(6),$(FLOW_STAMPS)/$(later).done) && \
	  $(4) && \
	  mkdir -p $(FLOW_STAMPS) && echo $$$$digest > $(FLOW_STAMPS)/$(1).done; \
	fi
endef

# The constraints find the files that they source by their own path, so the
# flow reads them where they lie rather than from its copy.
SDC_IN_PLACE := (. $(FLOW_VARS) && printf 'source %s\n' "$$$$SDC_FILE" > $(FLOW_RESULTS)/1_2_yosys.sdc)

# The flow's first stage only reads the synthesized netlist into its database
.PHONY: flow-netlist
flow-netlist: $(SYNTH_DIR)/raffia_dpd.v

$(eval $(call flow_stage,flow-netlist,,synth,$(ORFS) do-yosys && $(SDC_IN_PLACE) && $(ORFS) do-1_synth,1_synth.odb,floorplan place cts route final,$(FLOW_SDC_FILES)))
$(eval $(call flow_stage,floorplan,flow-netlist,floorplan,$(ORFS) do-floorplan,2_floorplan.odb,place cts route final,))
$(eval $(call flow_stage,place,floorplan,place,$(ORFS) do-place,3_place.odb,cts route final,))
$(eval $(call flow_stage,cts,place,cts,$(ORFS) do-cts,4_cts.odb,grt route final,))
$(eval $(call flow_stage,grt,cts,grt,$(ORFS) do-grt,5_1_grt.odb,route final,))
$(eval $(call flow_stage,route,grt,route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,final,))
$(eval $(call flow_stage,final,route,final,$(ORFS) do-finish do-gds,6_final.gds,,))

# Placed design as DEF, for the early sign-off run and the picture
.PHONY: placed-def
placed-def: place
	@$(ORFS) 3_place.odb.def
	@echo "placed-def: $(FLOW_RESULTS)/3_place.odb.def"

# Placement figures by band and by pipeline stage
.PHONY: place-report
place-report: place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Slack, clock tree and cells of a saved stage, such as FLOW_STAGE=4_cts
FLOW_STAGE ?= 6_final
.PHONY: stage-report
stage-report:
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl REPORT_STAGE=$(FLOW_STAGE) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_report

# Pictures of the placed and the final design, drawn by OpenROAD from their DEF
.PHONY: place-image final-image
place-image: placed-def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/3_place.odb.def LAYOUT_IMAGE=$(FLOW_WORK)/place.png \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl

final-image: final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_WORK)/final.png \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl

# Nets across the macro columns by unit, after placement
.PHONY: crossings
crossings: place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_crossings.tcl RUN_LOG_NAME_STEM=3_crossings \
	  CROSSINGS_STAGE=3_place CROSSINGS_REPORT=$(FLOW_WORK)/reports/asap7/raffia_dpd/base/3_place_crossings.txt

# Horizontal routing demand through the macro columns, at global route
.PHONY: columns
columns: grt
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_columns.tcl RUN_LOG_NAME_STEM=5_1_columns \
	  COLUMNS_REPORT=$(FLOW_WORK)/reports/asap7/raffia_dpd/base/5_1_grt_columns.txt

# Worst setup slack by class of pipeline stage, of a saved stage such as FLOW_STAGE=3_place
.PHONY: stage-classes
stage-classes:
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage_classes.tcl REPORT_STAGE=$(FLOW_STAGE) \
	  RUN_LOG_NAME_STEM=$(FLOW_STAGE)_classes
