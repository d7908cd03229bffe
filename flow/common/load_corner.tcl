# One corner's libraries, a saved stage's database and its parasitics: the SPEF where one is given, else
# the global route's guides, else the placement estimate. Sourced by the stage and class reports.

# LIBRARIES OF ONE CORNER
set corner $::env(REPORT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DESIGN AND PARASITICS
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} elseif {$::env(REPORT_GUIDES) ne ""} {
  read_guides $::env(REPORT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
