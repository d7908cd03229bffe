# LIBRARIES OF ONE CORNER
# Every view is written in a session that holds its own corner alone. With both loaded, the fast model
# takes the slow clock to output and hides hold misses at the slice.
set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The view's constraints carry no driving cell, which the model would otherwise count into every arc.
# Scan and test inputs stay free, so that the model keeps the shift arcs too.
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)

# CLOCK
# The slice adds the tap latency, so the model starts at the clk port. Before the tree the clock is ideal
# and stands at the plan's own-tree budget of 240 ps, so that placed and routed views agree in their arcs.
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 240 [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $::env(VIEW_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
