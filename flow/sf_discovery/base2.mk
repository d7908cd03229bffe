# SECOND BASE (release 2.0)
# The flow reads this file in place of config.mk when the second base is built (make BASE=2): discovery's
# settings and its grade's, then those of the second base.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/common/base2.mk

# OUTLINE AND PINS
# The releases' outline and pins, in both grades, so that the second base drops into the same slice.
export FLOORPLAN_OUTLINE = 73.98 73.71
export FOOTPRINT_TCL = $(FLOW_DIR)/sf_discovery/pins_release.tcl

# PIN EDGE
# The 833 ps release put two of the clock root's BUFx12f pad buffers in the top row under the clock pin,
# whose VDD rail the M5 strap under that pin does not reach (it stops short of the pin shapes), and
# dropped 0.67% at VDD against the 943 ps release's 0.12%. The top row is kept free of cells.
export POST_PDN_TCL = $(FLOW_DIR)/sf_discovery/pin_edge_keepout.tcl

# SPARE CELLS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spares.tcl

# HOLD (833 ps)
# Repaired at the release's 15 ps, the second base's discovery read +13.2 ps at FF after extraction, under
# the 833 ps release's +14.8 ps, which set the slice's flat hold; with 17 ps it read +14.3 ps.
ifeq ($(SF_GRADE),1200)
export HOLD_SLACK_MARGIN = 18
endif
