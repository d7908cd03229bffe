# GRADE: 1.2 GHZ
# Read after config.mk.

# PLACEMENT
# At 833 ps repair adds about 350 cells. With the release's density the tightest tile at the block's
# centre needed 102% of what detailed routing can fill (run 16); with the cells spread a little further
# in the same outline the tightest needs 99%.
export PLACE_DENSITY = 0.62
