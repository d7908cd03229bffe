# ROUTE REPAIR
# A route that ends with violations is routed again from its own result. The router keeps the sound wires
# and routes anew only the nets in violation, which closes the few shorts that crowded channel ends leave.
proc route_violations { report } {
  set count 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $stream
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set violations [route_violations $report]
  puts "route repair: $violations violations before pass $pass"
  if { $violations == 0 } {
    break
  }
  detailed_route {*}$::all_args
}
puts "route repair: [route_violations $report] violations left"
