# Hand-off views and clock offsets written by laypnr from the final database

VIEWS_EXE     ?= /usr/local/bin/laypnr
VIEWS_THREADS ?= 4
VIEWS_DIR     := build/views
VIEWS_WORK    := $(VIEWS_DIR)/work
FINAL_RESULTS ?= $(FLOW_RESULTS)
FINAL_STEP    ?= final
final_db      := $(FINAL_RESULTS)/6_final.odb
final_spef    := $(FINAL_RESULTS)/6_final.spef
views_version := $(shell $(VIEWS_EXE) --version 2>/dev/null)

# Every threshold voltage of one corner, and the macro's only (typical) view
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                $(firstword $(wildcard $(asap7_lib)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
              $(asap7_lib)/fakeregfile_64x64.lib

# A view's stem is mode_corner, such as func_ss
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(subst ss,SS,$(subst ff,FF,$(lastword $(subst _, ,$(1)))))

# $(1) script, $(2) log, then the settings as NAME=value
define views_session
	@mkdir -p $(VIEWS_WORK)
	@echo "$(notdir $(VIEWS_EXE)) $(1), log in $(VIEWS_WORK)/$(2).log"
	@env $(3) $(VIEWS_EXE) -threads $(VIEWS_THREADS) -exit $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

.PHONY: offsets
# Intermediate files stay, so that an unchanged input reruns no session
.PRECIOUS: $(VIEWS_WORK)/model_%.sha256 $(VIEWS_WORK)/model_%.sdc

# Abstract
$(VIEWS_WORK)/abstract.sha256: FORCE | $(FINAL_STEP)
	$(call refresh_stamp,$(final_db) flow/abstract_lef.tcl,$(views_version))

$(VIEWS_DIR)/raffia_dpd.lef: $(VIEWS_WORK)/abstract.sha256
	$(call views_session,flow/abstract_lef.tcl,abstract,ABSTRACT_DB=$(final_db) ABSTRACT_LEF=$@)
	@grep '^abstract:' $(VIEWS_WORK)/abstract.log

# Liberty models, one session a mode and corner
# With both corners loaded, the fast model would take the slow clock-to-output.
model_inputs = $(final_db) $(final_spef) $(FINAL_DEF) $(VIEWS_WORK)/model_$(1).sdc flow/timing_model.tcl \
               flow/reset_arcs.tcl flow/reset_arcs.py flow/port_arcs.tcl flow/port_arcs.py \
               $(synth_lefs) $(call corner_libs,$(call view_corner,$(1)))

$(VIEWS_WORK)/model_%.sha256: $(VIEWS_WORK)/model_%.sdc FORCE | $(FINAL_STEP)
	$(call refresh_stamp,$(call model_inputs,$*),$(views_version))

# The reset pins' arcs are measured in a session of their own and written into the model,
# since laypnr's model takes the clock tree's latency off them (see flow/reset_arcs.tcl).
# The APB inputs' arcs are then moved to OpenSTA's timing of the flat block, since laypnr's timer
# takes a few cells of the APB decode up to 4 ps apart from it (see flow/port_arcs.py).
MODEL_CORRECTED_PORTS ?= apb_*

# $(1) mode_corner, $(2) flat or model, then the settings as NAME=value
define port_arcs_session
	@echo "openroad flow/port_arcs.tcl, log in $(VIEWS_WORK)/port_arcs_$(2)_$(1).log"
	@env ARCS_KIND=$(2) ARCS_LIBS='$(call corner_libs,$(call view_corner,$(1)))' \
	  ARCS_SDC=$(VIEWS_WORK)/model_$(1).sdc ARCS_PORTS='$(MODEL_CORRECTED_PORTS)' \
	  ARCS_FILE=$(VIEWS_WORK)/port_arcs_$(2)_$(1).txt $(3) \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/port_arcs.tcl > $(VIEWS_WORK)/port_arcs_$(2)_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/port_arcs_$(2)_$(1).log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEWS_WORK)/port_arcs_$(2)_$(1).log
endef

$(VIEWS_DIR)/raffia_dpd_%.lib: $(VIEWS_WORK)/model_%.sha256 $(VIEWS_DIR)/raffia_dpd.lef
	$(call views_session,flow/timing_model.tcl,model_$*,MODEL_LIBS='$(call corner_libs,$(call view_corner,$*))' \
	  MODEL_DB=$(final_db) MODEL_SPEF=$(final_spef) MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  MODEL_NAME=raffia_dpd_$* MODEL_LIB=$(VIEWS_WORK)/model_$*_propagated.lib)
	$(call views_session,flow/reset_arcs.tcl,reset_arcs_$*,MODEL_LIBS='$(call corner_libs,$(call view_corner,$*))' \
	  MODEL_DB=$(final_db) MODEL_SPEF=$(final_spef) MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  MODEL_RESET_ARCS=$(VIEWS_WORK)/reset_arcs_$*.txt)
	@$(PYTHON) flow/reset_arcs.py $(VIEWS_WORK)/model_$*_propagated.lib $(VIEWS_WORK)/reset_arcs_$*.txt \
	  $(VIEWS_WORK)/model_$*_reset.lib > $(VIEWS_WORK)/reset_arcs_$*.log 2>&1 \
	  || { cat $(VIEWS_WORK)/reset_arcs_$*.log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEWS_WORK)/reset_arcs_$*.log
	$(call port_arcs_session,$*,flat,ARCS_LEFS='$(synth_lefs)' ARCS_DESIGN=$(FINAL_DEF) ARCS_SPEF=$(final_spef))
	@$(PYTHON) flow/port_arcs.py wrapper $(VIEWS_WORK)/model_$*_reset.lib $(VIEWS_WORK)/port_arcs_wrapper_$*.v > /dev/null
	$(call port_arcs_session,$*,model,ARCS_LEFS='$(synth_lefs) $(VIEWS_DIR)/raffia_dpd.lef' \
	  ARCS_MODEL=$(VIEWS_WORK)/model_$*_reset.lib ARCS_DESIGN=$(VIEWS_WORK)/port_arcs_wrapper_$*.v ARCS_TOP=raffia_dpd_wrapper)
	@$(PYTHON) flow/port_arcs.py splice $(VIEWS_WORK)/model_$*_reset.lib $(VIEWS_WORK)/port_arcs_flat_$*.txt \
	  $(VIEWS_WORK)/port_arcs_model_$*.txt $@ > $(VIEWS_WORK)/port_arcs_$*.log 2>&1 \
	  || { cat $(VIEWS_WORK)/port_arcs_$*.log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEWS_WORK)/port_arcs_$*.log

# Clock offsets, measured in the func mode at SS
offsets: $(VIEWS_WORK)/clock_offsets.csv

offsets_inputs = $(final_db) $(final_spef) $(wildcard $(CONSTRAINTS_DIR)/*.sdc) flow/clock_offsets.tcl $(call corner_libs,SS)

$(VIEWS_WORK)/offsets.sha256: FORCE | $(FINAL_STEP)
	$(call refresh_stamp,$(offsets_inputs),$(views_version))

$(VIEWS_WORK)/clock_offsets.csv: $(VIEWS_WORK)/offsets.sha256
	$(call views_session,flow/clock_offsets.tcl,offsets,OFFSETS_LIBS='$(call corner_libs,SS)' \
	  OFFSETS_DB=$(final_db) OFFSETS_SPEF=$(final_spef) OFFSETS_SDC=$(CONSTRAINTS_DIR)/raffia_dpd_func.sdc OFFSETS_CSV=$@)
	@grep '^clock offsets:' $(VIEWS_WORK)/offsets.log
