# GRADE: 1.2 GHZ
# Read after config.mk.

# PLACEMENT
# At 833 ps repair adds about 350 cells, and with the release's density one M4 edge at the block's centre
# overflowed at global route (102% of what detailed routing can fill, run 16). The same outline with the
# cells spread a little further takes them.
export PLACE_DENSITY = 0.62
