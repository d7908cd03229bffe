# LIBRARIES OF ONE CORNER
set corner $::env(REPORT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
# The constraints are read as the flow read them, with the test inputs free, so that every path that
# repair saw is timed.
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# The router's hold repair names every buffer it inserts hold<number>.
proc is_hold { inst } {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc area { inst } {
  set master [$inst getMaster]
  expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }
}

# PATH CLASS
# A chain is classed by the worst hold path through its first buffer: by the bus prefix of a partition pin
# on that path, else by a port at either end, else as a path between the top's own flops.
proc pin_class { name } {
  if { [regexp {^u_[a-z]+[0-9]*/(.*)$} $name - pin] } {
    if { [regexp {^(scan_in|scan_out|scan_en|test_mode)} $pin] } {
      return scan
    }
    if { [regexp {^free_} $pin] } {
      return credits
    }
    if { [regexp {^([a-z]+)_} $pin - prefix] } {
      return ${prefix}_*
    }
    return $pin
  }
  if { [regexp {/(SI|SE)$} $name] } {
    return scan
  }
  return ""
}

proc path_class { path } {
  set names [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  foreach name $names {
    if { [regexp {^u_(bank[0-9]|discovery)/} $name] && ![regexp {/clk$} $name] } {
      return [pin_class $name]
    }
  }
  foreach name [list [lindex $names 0] [lindex $names end]] {
    if { [llength [get_ports -quiet $name]] > 0 } {
      if { [regexp {^(scan_|test_mode)} $name] } {
        return scan
      }
      return ports
    }
  }
  set end_class [pin_class [lindex $names end]]
  if { $end_class ne "" } {
    return $end_class
  }
  return "registers"
}

# Buffers of a chain, through further hold buffers.
proc chain_buffers { inst } {
  set buffers [list $inst]
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] && [is_hold [$iterm getInst]] } {
        lappend buffers {*}[chain_buffers [$iterm getInst]]
      }
    }
  }
  return $buffers
}

# CHAINS
# Each chain starts at a hold buffer that no hold buffer drives.
set classes {}
set total_area 0.0
set total_buffers 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "" && [is_hold [$driver getInst]] } {
    continue
  }
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  set path [find_timing_paths -through $pin -path_delay min]
  if { [llength $path] == 0 } {
    set class "untimed"
    set slack ""
  } else {
    set class [path_class $path]
    set slack [get_property $path slack]
  }
  set buffers [chain_buffers $inst]
  set chain_area [tcl::mathop::+ {*}[lmap buffer $buffers { area $buffer }]]
  dict update classes $class entry {
    dict incr entry chains
    dict incr entry buffers [llength $buffers]
    dict set entry area [expr { ([dict exists $entry area] ? [dict get $entry area] : 0.0) + $chain_area }]
    if { $slack ne "" && (![dict exists $entry worst] || $slack < [dict get $entry worst]) } {
      dict set entry worst $slack
    }
  }
  set total_area [expr { $total_area + $chain_area }]
  incr total_buffers [llength $buffers]
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [area $inst] }]
}
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  puts [format "hold class %-12s %s chains %4d buffers %5d area %6.1f um2 worst hold %s ps" $class $corner \
    [dict get $entry chains] [dict get $entry buffers] [dict get $entry area] \
    [expr { [dict exists $entry worst] ? [format %.1f [dict get $entry worst]] : "-" }]]
}
puts [format "hold total %s buffers %d area %.1f um2 of %.1f um2 cells (%.1f%%)" $corner $total_buffers \
  $total_area $cell_area [expr { 100 * $total_area / $cell_area }]]
