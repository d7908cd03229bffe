# SETTINGS
# One mode and one corner a session, so that no view or latency mixes corners.
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}
set views [setting FLAT_VIEWS build/signoff]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set constraints [setting FLAT_CONSTRAINTS constraints]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner_tag [dict get {slow ss fast ff} $corner]
set insertion_limit 595.0
set skew_limit 100.0
set tolerance 20.0
set failures {}

proc need_file { path } {
  if { ![file readable $path] } {
    error "flat timing: $path is missing"
  }
  return $path
}

# LIBRARIES
# The SRAMs have a typical view only, used at both corners.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$group]
  }
}
read_liberty [need_file $platform/lib/NLDM/fakeram_256x128.lib]
read_liberty [need_file $platform/lib/NLDM/fakeram7_256x32.lib]

# NETLISTS
foreach level {sf_bank sf_discovery sf_slice} {
  read_verilog [need_file $views/$level/final.v]
}
link_design sf_slice

set env(SIGNOFF_MODE) $mode
set env(SIGNOFF_CORNER) [string toupper $corner_tag]
# The port budgets then count from the registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc [need_file $constraints/sf_slice/$mode.sdc]
set_propagated_clock [all_clocks]

# The top's constraints name no SRAM, since the top holds none. Flat, the banks' SRAMs take the 10%
# derate of a typical-only view as they do in the banks' own constraints.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PARASITICS
set partitions {}
foreach cell [get_cells *] {
  set level [get_property $cell ref_name]
  if { $level in {sf_bank sf_discovery} } {
    lappend partitions [get_full_name $cell] $level
  }
}
if { [llength $partitions] != 10 } {
  error "flat timing: expected four banks and one discovery, found [expr { [llength $partitions] / 2 }] partitions"
}
read_spef [need_file $views/sf_slice/$corner.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need_file $views/$level/$corner.spef]
}
report_parasitic_annotation

# SLACK
foreach {side label} {-max setup -min hold} {
  set slack [worst_slack $side]
  puts [format "slack %-5s %s %s %8.1f ps" $label $mode $corner $slack]
  if { $slack < 0 } {
    lappend failures "$label slack $slack ps"
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CLOCK SINKS
# Every flop and SRAM clock pin, inside the partitions too, counts for insertion and skew. Arrivals are
# of the rising edge: the plain property takes the later of both edges, half a period late.
# Unused spare flops have their clock pins on their cluster's tie net and are no sinks. Spares that an
# ECO clocks are.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {!([regexp {(^|/)spare_} [get_full_name $pin]] && ($net eq "" || [regexp {spare_c[0-9]+_tie_lo$} [get_full_name $net]]))} {
    lappend sinks $pin
  }
}
set sram_clocks [lmap sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  get_pins [get_full_name $sram]/clk
}]
lappend sinks {*}$sram_clocks
set latest 0.0
set earliest 1e9
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late > $latest } {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if { $early < $earliest } {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr { $latest - $earliest }]
puts [format "insertion %s %s %8.1f ps at %s, %d sinks" $mode $corner $latest $latest_pin [llength $sinks]]
puts [format "skew      %s %s %8.1f ps, earliest %s" $mode $corner $skew $earliest_pin]
if { $latest > $insertion_limit } {
  lappend failures "insertion $latest ps"
}
if { $skew > $skew_limit } {
  lappend failures "skew $skew ps"
}

# PARTITION LATENCIES
# Each partition's functional SDC states the latency it assumes at its clock port (tap_latency_ss,
# tap_latency_ff) and, where it holds SRAMs, at their clock pins (sram_latency_ss, sram_latency_ff).
proc assumed_latency { path name } {
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp "set\\s+${name}\\s+(\[0-9.\]+)" $text - value] } {
    error "flat timing: $path states no $name"
  }
  return $value
}

proc inside { instance pins } {
  set prefix $instance/
  set length [string length $prefix]
  set found {}
  foreach pin $pins {
    if { [string equal -length $length $prefix [get_full_name $pin]] } {
      lappend found $pin
    }
  }
  return $found
}

proc latency_range { pins } {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts [format "%-22s %-9s %9s %9s %9s" instance sinks assumed min max]
foreach {instance level} $partitions {
  set sdc $constraints/$level/func.sdc
  # The port's net is the top's clock net once flattened, so only the loads inside the instance count.
  set loads [get_pins -of_objects [get_nets $instance/clk] -filter "is_hierarchical == 0 && direction == input"]
  set checks [list tap [assumed_latency $sdc tap_latency_$corner_tag] [inside $instance $loads]]
  set srams [inside $instance $sram_clocks]
  if { [llength $srams] > 0 } {
    lappend checks sram [assumed_latency $sdc sram_latency_$corner_tag] $srams
  }
  foreach {sink assumed pins} $checks {
    if { [llength $pins] == 0 } {
      error "flat timing: no $sink clock pins found in $instance"
    }
    lassign [latency_range $pins] low high
    puts [format "%-22s %-9s %9.1f %9.1f %9.1f" $instance $sink $assumed $low $high]
    if { abs($low - $assumed) > $tolerance || abs($high - $assumed) > $tolerance } {
      lappend failures "$instance $sink latency $low to $high ps against $assumed"
    }
  }
}

# VERDICT
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FLAT FAIL $mode $corner: $failure"
  }
  exit 1
}
puts "FLAT PASS $mode $corner"
