# Raffia-DPD release 1.4: release 1.0's layout settings with the gated tables' netlist

include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gated_tables/synth/raffia_dpd.v

# Pins
# The pins take release 1.2.1's places exactly, from the list that flow/pin_places.py wrote from
# its abstract, so that release 1.4 fits the same slot.
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/pins_fixed.tcl
export DPD_PIN_PLACES       = $(LAYOUT_DIR)/pin_places.csv
