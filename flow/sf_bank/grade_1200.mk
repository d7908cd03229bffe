# GRADE: 1.2 GHZ
# Read after config.mk. The release's repair and tree settings closed the bank at 833 ps when placed and
# routed with this grade's constraints (run 16).

# FLOORPLAN
# The release's outline, so that the partition drops into the same place in the slice. (Sized from this
# grade's netlist at 53% it comes out the same, 112.32 um square, run 16.)
export FLOORPLAN_OUTLINE = 112.32 112.32

# PINS
# The release's pins (flow/sf_bank/pins_release.tcl, written by make release-pins from a 943 ps build),
# placed with the floorplan. Left to the pin placer, which follows the partition's own placement, 317 of
# the bank's 321 pins and 434 of discovery's 438 moved (run 17).
export FOOTPRINT_TCL = $(FLOW_DIR)/sf_bank/pins_release.tcl
