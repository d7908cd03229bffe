source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# CELLS AND UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 buffers 0]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } else {
    dict incr counts cells
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
  set used [expr {$used + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d (flops %d, scan flops %d, buffers %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts buffers] \
  [dict get $counts taps] [dict get $counts macros]]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" [expr {100 * $used / $core_area}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

write_def $::env(PLACED_DEF)
