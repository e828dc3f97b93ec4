# Raffia-DPD layout settings for OpenROAD-flow-scripts

export DESIGN_NAME     = raffia_dpd
export DESIGN_NICKNAME = raffia_dpd
export PLATFORM        = asap7

LAYOUT_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# Libraries and corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export MACRO_LIB      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)

# The kit ships the gain table macro without a layout
export GDS_ALLOW_EMPTY = fake.*

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/raffia_dpd.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/raffia_dpd_flow.sdc

# SDC_FILE is cleared after synthesis, and the clock tree hook reads the file again
export DPD_SDC_FILE = $(SDC_FILE)

# Floorplan
export PRE_FLOORPLAN_TCL   = $(LAYOUT_DIR)/floorplan.tcl

# Outline frozen at RTL freeze, as floorplan.tcl first sized it from the synthesized
# area at 52% utilization (4:1 on the die); it does not grow from here on
export DIE_AREA  = 0 0 232.200 58.050
export CORE_AREA = 1.080 1.080 231.120 56.970
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export DPD_MACRO_BAND_WEST = 0.10
export DPD_REGIONS_TCL     = $(LAYOUT_DIR)/regions.tcl
export DPD_HISTORY_WIDTH   = 10.0
export DPD_EDGE_STRIP      = 6.0
export TAPCELL_TCL         = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL             = $(LAYOUT_DIR)/pdn.tcl

# Signals stay on M1 to M7, M8 and M9 carry the supplies. The router reaches the cell pins on M1
# through vias from M2 but draws no M1 wires of its own, because its M1 stubs over a cell's V0 broke
# the kit's rule V0.M1.AUX.3 twice in the first routed block.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(LAYOUT_DIR)/fastroute.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_DIR)/regions_release.tcl
export PRE_IO_PLACEMENT_TCL          = $(LAYOUT_DIR)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export PLACE_DENSITY                 = 0.65

# Clock tree
export PRE_CTS_TCL            = $(LAYOUT_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 13

# Final report
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/layer_rc.tcl
