source [file join [file dirname [info script]] notch.tcl]

set block [ord::get_db_block]
lassign [notch_corner] corner_x corner_y

# NOTCH CLEAR
# Global placement keeps fenced cells in the elbow but lets its own repair buffers drift over the
# notch, whose rows do not exist. Each is pushed back across the nearer notch edge for legalisation.
set moved 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set over_x [expr { [$box xMax] - $corner_x }]
  set over_y [expr { [$box yMax] - $corner_y }]
  if { $over_x > 0 && $over_y > 0 } {
    if { $over_x < $over_y } {
      $inst setLocation [expr { [$box xMin] - $over_x }] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr { [$box yMin] - $over_y }]
    }
    incr moved
  }
}

set intruders 0
set top_cells 0
set partitions 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMax] > $corner_x && [$box yMax] > $corner_y } {
    incr intruders
    puts "notch: [$inst getName] at ([$box xMin], [$box yMin])"
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr partitions
  } elseif { ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    incr top_cells
  }
}
puts "place: $partitions partitions, $top_cells top cells, $moved pushed out of the notch, $intruders left in it"
if { $intruders > 0 } {
  error "place: cells in the notch"
}

# TOP TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
