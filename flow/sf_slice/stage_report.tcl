source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] notch.tcl]
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
foreach corner {slow fast} {
  puts [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1

# CELLS AND UTILIZATION
# The core is the L: its bounding box less the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_corner] corner_x corner_y
set notch_area [expr { double([$die xMax] - $corner_x) * ([$die yMax] - $corner_y) }]
set core_area [expr { (double([$die dx]) * [$die dy] - $notch_area) / $dbu / $dbu }]
set counts [dict create cells 0 flops 0 buffers 0 taps 0 partitions 0]
set used 0.0
set top_used 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set box [$inst getBBox]
  if { [$box xMax] > $corner_x && [$box yMax] > $corner_y } {
    incr intruders
  }
  if { [$master isBlock] } {
    dict incr counts partitions
  } elseif { [string match TAPCELL* $name] } {
    dict incr counts taps
  } elseif { [string match FILL* $name] || [string match DECAP* $name] } {
    continue
  } else {
    dict incr counts cells
    set top_used [expr { $top_used + $area }]
    if { [regexp {^(DFF|SDF)} $name] } { dict incr counts flops }
    if { [regexp {^(BUF|HB)} $name] } { dict incr counts buffers }
  }
  set used [expr { $used + $area }]
}
puts [format "%s cells %d (flops %d, buffers %d, area %.1f um2), taps %d, partitions %d" $stage \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] $top_used \
  [dict get $counts taps] [dict get $counts partitions]]
puts [format "%s utilization %.1f%% of the L core (%.0f um2), %.1f%% of it top cells" $stage \
  [expr { 100 * $used / $core_area }] $core_area [expr { 100 * $top_used / $core_area }]]
puts "$stage notch: $intruders instances in it"

write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
