# Raffia-DPD release 1.5: release 1.4's netlist in the compact outline

include $(dir $(DESIGN_CONFIG))config_gated_tables.mk

# Outline
# The chain pitch keeps the height of releases 1.0 to 1.4. The length is 10% shorter, rounded down
# to whole sites of 0.054 um: 3,829 sites of core, 208.926 x 58.05 um of die.
export DIE_AREA  = 0 0 208.926 58.050
export CORE_AREA = 1.080 1.080 207.846 56.970

# Macros keep release 1.4's pitch and order, moved west with the shorter west band
export DPD_MACRO_BAND_WEST = 0.0847
export DPD_EDGE_STRIP      = 4.0

# Pins at release 1.4's places, the east pins moved onto the new east edge
export DPD_PIN_PLACES = $(PROJECT_DIR)/build/compact/pin_places.csv

# Clock gates and spare groups on sites reserved before placement
export TAPCELL_TCL          = $(LAYOUT_DIR)/tapcell_compact.tcl
export DPD_SPARE_PITCH      = 14.0
export DPD_SPARE_GROUPS_MIN = 38

# Placement
export PLACE_DENSITY = 0.70

# Read clock gates
# A read gate is tapped ahead of the registers by its own delay. The kit's ICGx2 in RVT takes 110 ps
# at SS, which only the root of the tree is early enough to feed; ICGx4 in SLVT takes 49 ps, which
# the tree's middle levels beside the macros can.
export DPD_READ_GATE_MASTER = ICGx4_ASAP7_75t_SL

# Floorplan check targets of this level
# The slot and the chain pitch set 3.6:1. Halos count as occupied, and each band may fill 68% of
# its usable area; the band edges are the outer halos of the macro band, and 95% of the width.
export DPD_CHECK_ASPECT      = 3.6
export DPD_CHECK_UTILIZATION = 55 68
export DPD_CHECK_BAND_EDGES  = 0 macros 95 100
export DPD_CHECK_BAND_LIMIT  = 68
export DPD_CHECK_HALOS       = occupied

# Constraints after the tree
# The tree's repair and the timing round read the flow's constraints with the port budgets of both
# modes, as the sign-off times them. With one mode's budget a port such as scan_in[15] is timed on
# scan_clk alone and its functional hold against the pclk registers goes unseen.
export DPD_SDC_FILE = $(PROJECT_DIR)/constraints/layout/raffia_dpd_layout.sdc
