# DESIGN, PARASITICS AND CONSTRAINTS
# The global-route estimate or the extraction, whichever the make target names, under the constraints that
# repair read, with the test inputs free.
source [file join [file dirname [info script]] load_corner.tcl]
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PATH CLASS
# The rules are read from the hold-buffer report's script, so that both reports class a path alike.
set rules [open [file join [file dirname [info script]] hold_classes.tcl]]
set command ""
foreach line [split [read $rules] "\n"] {
  append command $line "\n"
  if { [info complete $command] } {
    if { [regexp {^proc (pin_class|path_class) } $command] } {
      eval $command
    }
    set command ""
  }
}
close $rules
if { [info procs pin_class] eq "" || [info procs path_class] eq "" } {
  error "hold_classes.tcl has no pin_class or path_class"
}

# PARTS OF A PATH
# The slack of an endpoint's worst hold path is launch + cells + wires - capture - check: the launch clock
# at the start register (or the input delay at a port), the cell and wire arcs of the data path, the
# capture clock, and what the check adds to it (hold time, uncertainty, reconvergence pessimism, output
# delay). The last wire is the arc into the endpoint, and the path's wire load is the wire capacitance of
# the nets that the data path drives.
proc endpoint_record { path_end } {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  if { ![$start is_top_level_port] } {
    set pins [[$path_end path] pins]
    set clock_pin [lindex $pins [expr { [lsearch -exact $pins $start] + 1 }]]
    if { $clock_pin ne "" && [$clock_pin instance] eq [$start instance] } {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }

  set cells 0.0
  set wires 0.0
  set last_wire 0.0
  set wire_load 0.0
  set previous $launch
  set names {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr { $arrival - $previous }]
    if { [$pin is_load] } {
      set wires [expr { $wires + $delay }]
      set last_wire $delay
    } else {
      set cells [expr { $cells + $delay }]
      set net [get_nets -of_objects $pin]
      set wire_load [expr { $wire_load + [$net wire_capacitance [sta::cmd_scene] min] * 1e15 }]
    }
    set previous $arrival
    lappend names [get_full_name $pin]
  }

  set capture [sta::time_sta_ui [$path_end target_clk_arrival]]
  set slack [get_property $path_end slack]
  dict create class [path_class $path_end] slack $slack launch $launch cells $cells wires $wires \
    last_wire $last_wire capture $capture check [expr { [get_property $path_end required] - $capture }] \
    wire_load $wire_load pins $names
}

# ENDPOINTS
# The worst hold path of every constrained endpoint, over all path groups.
set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  if { [dict exists $endpoints $name] && [dict get $endpoints $name slack] <= [get_property $path_end slack] } {
    continue
  }
  dict set endpoints $name [endpoint_record $path_end]
}
if { [dict size $endpoints] == 0 } {
  error "no hold path found"
}
set parasitics [expr { $::env(REPORT_SPEF) ne "" ? "extracted" : "estimated" }]
set output [open $::env(HOLD_GAP_ENDPOINTS) w]
dict for {name record} $endpoints {
  puts $output [list $name $record]
}
close $output
puts [format "hold gap %s %s endpoints %d worst %.1f ps" $parasitics $corner [dict size $endpoints] \
  [worst_slack -min]]

# COMPARISON WITH THE ESTIMATE
# Endpoints are matched by name and classed by the extracted path. The parts are compared only where both
# worst paths pass the same pins.
if { ![info exists ::env(HOLD_GAP_ESTIMATE)] || $::env(HOLD_GAP_ESTIMATE) eq "" } {
  exit
}
set estimates [dict create]
set input [open $::env(HOLD_GAP_ESTIMATE)]
foreach line [split [read $input] "\n"] {
  if { $line ne "" } {
    dict set estimates {*}$line
  }
}
close $input

proc mean { values } {
  expr { [llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0 }
}

proc deviation { values } {
  set average [mean $values]
  set squares [lmap value $values { expr { ($value - $average) ** 2 } }]
  expr { [llength $values] > 1 ? sqrt([tcl::mathop::+ 0.0 {*}$squares] / ([llength $values] - 1)) : 0.0 }
}

set parts {launch cells wires last_wire capture check wire_load}

# Repair stops padding at its margin, so the endpoints that the estimate puts within 10 ps of its worst are
# the ones whose loss a margin has to cover ("near").
set near [expr { [tcl::mathfunc::min {*}[lmap {name estimate} $estimates { dict get $estimate slack }]] + 10.0 }]
set classes [dict create]
set gaps {}
set changed 0
dict for {name record} $endpoints {
  if { ![dict exists $estimates $name] } {
    continue
  }
  set estimate [dict get $estimates $name]
  set class [dict get $record class]
  if { $class ne [dict get $estimate class] } {
    incr changed
  }
  set gap [expr { [dict get $record slack] - [dict get $estimate slack] }]
  lappend gaps [list $gap $name $class [dict get $estimate slack] [dict get $record slack] \
    [lindex [dict get $record pins] 0]]
  dict update classes $class entry {
    dict lappend entry gaps $gap
    dict lappend entry estimated [dict get $estimate slack]
    dict lappend entry extracted [dict get $record slack]
    if { [dict get $estimate slack] <= $near } {
      dict lappend entry near $gap
    }
    if { [dict get $estimate pins] eq [dict get $record pins] } {
      foreach part $parts {
        dict lappend entry $part [expr { [dict get $record $part] - [dict get $estimate $part] }]
      }
      dict lappend entry wire_load_estimated [dict get $estimate wire_load]
    }
  }
}
if { [llength $gaps] == 0 } {
  error "no endpoint of the estimate matches one of the extracted layout"
}

# REPORT
# A negative difference is hold slack that the estimate saw and the extracted layout does not have.
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  set gap_list [dict get $entry gaps]
  set near_count 0
  set near_worst "-"
  if { [dict exists $entry near] } {
    set near_count [llength [dict get $entry near]]
    set near_worst [format %+.1f [tcl::mathfunc::min {*}[dict get $entry near]]]
  }
  puts [format "hold gap %-12s %s endpoints %4d estimated %6.1f extracted %6.1f ps difference mean %+5.1f sd %4.1f worst %+5.1f ps, near %d worst %s ps" \
    $class $corner [llength $gap_list] [tcl::mathfunc::min {*}[dict get $entry estimated]] \
    [tcl::mathfunc::min {*}[dict get $entry extracted]] [mean $gap_list] [deviation $gap_list] \
    [tcl::mathfunc::min {*}$gap_list] $near_count $near_worst]
  if { ![dict exists $entry launch] } {
    continue
  }
  puts [format "hold gap %-12s %s same path %4d launch %+5.1f cells %+5.1f wires %+5.1f (last %+5.1f) capture %+5.1f check %+5.1f ps, wire load %.1f fF %+.1f fF" \
    $class $corner [llength [dict get $entry launch]] {*}[lmap part {launch cells wires last_wire capture check} {
      mean [dict get $entry $part] }] [mean [dict get $entry wire_load_estimated]] [mean [dict get $entry wire_load]]]
}

# ENDPOINTS THAT LOSE MOST
set near_gaps {}
foreach gap $gaps {
  if { [lindex $gap 3] <= $near } {
    lappend near_gaps $gap
  }
}
foreach {label chosen} [list near [lrange [lsort -real -index 0 $near_gaps] 0 9] any [lrange [lsort -real -index 0 $gaps] 0 4]] {
  foreach gap $chosen {
    lassign $gap difference name class estimated extracted start
    puts [format "hold gap %s %s %-12s %+5.1f ps (estimated %.1f, extracted %.1f) %s from %s" $label $corner $class \
      $difference $estimated $extracted $name $start]
  }
}
puts [format "hold gap total %s endpoints %d matched %d, estimated only %d, extracted only %d, class changed %d" \
  $corner [dict size $endpoints] [llength $gaps] [expr { [dict size $estimates] - [llength $gaps] }] \
  [expr { [dict size $endpoints] - [llength $gaps] }] $changed]
