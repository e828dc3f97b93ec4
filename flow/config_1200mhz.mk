# Raffia-DPD 1.2 GHz grade: release 1.0's layout settings with the grade's netlist and constraints

include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade_1200mhz/synth/raffia_dpd.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/grade_1200mhz/raffia_dpd_flow.sdc

# Threshold voltage by stage, after global placement
# Capture registers of the stages whose cones go SLVT: fraction times slope (E9 to E10)
export DPD_LAYOUT_DIR        = $(LAYOUT_DIR)
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/post_global_place_1200mhz.tcl
export DPD_SLVT_STAGES       = *u_interpolate.step_*_e10*

# Spare groups after routing
# Their ties reroute one net of the trap loop (a fanout net into the west band), which a wider
# ring round the loop did not avoid. The loop has over 100 ps of slack at 0.833 ns, and the own
# loop check times the final layout.
export DPD_SPARE_LOOP_REROUTES = 2
