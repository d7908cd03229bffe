# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree stands, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
repair_timing_helper
detailed_placement
