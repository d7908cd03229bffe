# GRADE: 1.2 GHZ
# Read after config.mk.
