# GRADE: 1.2 GHZ
# Read after config.mk.

# FLOORPLAN
# The release's outline, so that the partition drops into the same place in the slice. Sized from this
# grade's netlist at 58%, it came out one ten-site column wider (74.52 um, run 17).
export FLOORPLAN_OUTLINE = 73.98 73.71

# PINS
# The release's pins (flow/sf_discovery/pins_release.tcl, written by make release-pins from a 943 ps build),
# placed with the floorplan. Left to the pin placer, which follows the partition's own placement, 317 of
# the bank's 321 pins and 434 of discovery's 438 moved (run 17).
export FOOTPRINT_TCL = $(FLOW_DIR)/sf_discovery/pins_release.tcl

# PLACEMENT
# At 833 ps repair adds about 350 cells. With the release's density the tightest tile at the block's
# centre needed 102% of what detailed routing can fill (run 16); with the cells spread a little further
# in the same outline the tightest needs 99%.
export PLACE_DENSITY = 0.62
