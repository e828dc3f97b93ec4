# Raffia-DPD 1.2 GHz grade: release 1.0's layout settings with the grade's netlist and constraints

include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade_1200mhz/synth/raffia_dpd.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/grade_1200mhz/raffia_dpd_flow.sdc

# Threshold voltage by stage, after global placement
# Capture registers of the stages whose cones go SLVT: fraction times slope (E9 to E10)
export DPD_LAYOUT_DIR        = $(LAYOUT_DIR)
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/post_global_place_1200mhz.tcl
export DPD_SLVT_STAGES       = *u_interpolate.step_*_e10*

# Pins
# The pins take the 1 GHz grade's places exactly, from a list written from release 1.2.1's
# abstract by flow/pin_places.py, so that either grade fits the same slot.
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/pins_fixed.tcl
export DPD_PIN_PLACES       = $(LAYOUT_DIR)/pin_places.csv

# Placement
# At the 1 GHz grade's 0.65 the datapath band east of the macros ended at 62.1% against the
# floorplan's 60%. At 0.59 the placer moves the excess into the output band and the macro
# columns, and the band ends at 59.6% with the spares in (run-14); at 0.58 the whole core went
# over 60%.
export PLACE_DENSITY = 0.59

