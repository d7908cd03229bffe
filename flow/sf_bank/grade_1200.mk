# GRADE: 1.2 GHZ
# Read after config.mk. The release's floorplan, repair and tree settings closed the bank at 833 ps when
# placed and routed with this grade's constraints (run 16), so none changes here.
