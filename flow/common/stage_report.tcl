source [file join [file dirname [info script]] load_corner.tcl]

set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# CLOCK LATENCY FROM THE CLK PORT
# Source latency is left out, so that the figures are the partition's own tree. Each pin counts with the
# mean of its early and late rising arrival.
set_clock_latency -source 0 [all_clocks]
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc summary {label pins corner} {
  set values {}
  foreach pin $pins {
    set arrival [rising_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    puts "latency $label $corner: no sinks"
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "latency %-6s %-4s sinks %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label $corner \
    [llength $values] $low $mean $high]
  return [list $low $high]
}

# Unused spare flops have their clock on their cluster's tie net and are no sinks.
set flop_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
  set net [get_nets -quiet -of_objects $pin]
  if {!([string match spare_* [get_full_name [get_cells -of_objects $pin]]] && ($net eq "" || [string match spare_c*_tie_lo [get_full_name $net]]))} {
    lappend flop_pins $pin
  }
}
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set flops [summary flops $flop_pins $corner]
set all $flops
if {[llength $sram_pins] > 0} {
  set srams [summary srams $sram_pins $corner]
  set all [concat $flops $srams]
}
puts [format "skew    all    %-4s %.1f ps (flops and SRAM clock pins)" $corner \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
report_clock_skew -digits 1

# CELLS AND HOLD BUFFERS
# Hold buffers are the repair's delay and buffer cells off the clock tree, counted by the names that repair
# gives them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cells %d, area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, area %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
