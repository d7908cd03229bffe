# SECOND BASE (release 2.0)
# The flow reads this file in place of config.mk when the second base is built (make BASE=2): the bank's
# settings and its grade's, then those of the second base.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/common/base2.mk

# OUTLINE AND PINS
# The releases' outline and pins, in both grades, so that the second base drops into the same slice.
export FLOORPLAN_OUTLINE = 112.32 112.32
export FOOTPRINT_TCL = $(FLOW_DIR)/sf_bank/pins_release.tcl

# SPARE CELLS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spares.tcl

# SRAM CLOCK BRANCHES
# At 833 ps none of the 16 tree buffers nearest the meta SRAM's clock pin, at the die's top right corner,
# brought it within 30 ps of its aim (216.5 ps against 189 at placement). A tap may take any of the 64
# nearest.
export SRAM_TAP_CANDIDATES = 64
