source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set target $::env(ECO_SLEW_TARGET_PS)
set group_size $::env(ECO_GROUP_SIZE)
set buffer_cell $::env(ECO_BUFFER_CELL)

# scan_en nets through the buffers
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

proc load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc worst_slew { iterms } {
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}

proc center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc report_state { label nets target } {
  set sinks {}
  foreach net $nets {
    foreach iterm [load_pins $net] {
      if { [[$iterm getMTerm] getName] eq "SE" } {
        lappend sinks $iterm
      }
    }
  }
  set over 0
  foreach iterm $sinks {
    if { [get_property [get_pins [$iterm getName]] slew_max] > $target } {
      incr over
    }
  }
  puts [format "eco %s: %d SE pins on %d scan_en nets, worst slew %.1f ps at slow, %d over %s ps" $label \
    [llength $sinks] [llength $nets] [worst_slew $sinks] $over $target]
  return $over
}

# BEFORE
# Functional mode holds scan_en at 0, which leaves its tree without slews. Timing is reported with the
# case analysis, and slews without it.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach corner {slow fast} {
  puts [format "eco before: %s setup wns %.1f hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
unset_case_analysis [get_ports scan_en]
report_state before [tree_nets $scan_enable] $target

# EDITS
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set added {}
set touched {}
foreach net [tree_nets $scan_enable] {
  set loads [load_pins $net]
  if { [worst_slew $loads] <= $target } {
    continue
  }
  lappend touched $net

  # Loads are cut into vertical strips, one buffer a strip at the middle of its loads.
  set loads [lsort -integer -index 0 [lmap iterm $loads { list [lindex [center $iterm] 0] $iterm }]]
  set groups [expr { ([llength $loads] + $group_size - 1) / $group_size }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lmap load [lrange $loads $first [expr { $first + $size - 1 }]] { lindex $load 1 }]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [center $iterm] load_x load_y
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
    }
    set location [list [expr { $x / [llength $group] / $dbu }] [expr { $y / [llength $group] / $dbu }]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $group { get_pins [$iterm getName] }] \
      -location $location -buffer_name scan_en_eco -net_name scan_en_eco]
    lappend added [get_full_name $buffer]
  }
}

# PLACEMENT
# Every cell but the new buffers is locked, so that only those move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_scan_enable.spef
read_spef $::env(OBJECTS_DIR)/eco_scan_enable.spef
puts "eco added: [llength $added] $buffer_cell on [llength $touched] nets"
set over [report_state after [tree_nets $scan_enable] $target]
report_check_types -max_slew -corner slow -violators
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  puts [format "eco after: %s setup wns %.1f hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if { $over > 0 } {
  utl::error FLW 912 "Scan enable: $over SE pins still over $target ps"
}
