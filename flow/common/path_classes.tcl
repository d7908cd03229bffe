# Worst setup path of each class of a level at one corner: ports by class, register to register, into and
# out of the SRAMs, and the clock-gate enables. A class's share is the part of the period its worst path
# uses (period less slack); the data time runs from the launch point (clock pin or input delay) to the
# endpoint. Before the clock tree the clocks are ideal, after it propagated.

source [file join [file dirname [info script]] load_corner.tcl]
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set tree [expr {$::env(REPORT_TREE) ne "0"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks core_clk] period]

# CLASSES
set level [current_design]
set registers [get_cells -hierarchical -filter "is_sequential == 1 && ref_name !~ fakeram* && ref_name !~ ICG*"]
set register_clocks [get_pins -of_objects $registers -filter "is_clock == 1"]
set register_data [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set partitions [get_cells -filter "ref_name == sf_bank || ref_name == sf_discovery"]

proc ports { patterns } {
  return [get_ports $patterns]
}

set classes [list "register to register" [list -from $register_clocks -to $register_data]]
if {[llength $srams] > 0} {
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  lappend classes "into the SRAMs" [list -from $register_clocks -to $sram_inputs]
  lappend classes "out of the SRAMs" [list -from [get_pins -of_objects $srams -filter "name == clk"]]
}
if {[llength $gates] > 0} {
  lappend classes "clock-gate enables" [list -to [get_pins -of_objects $gates -filter "name == ENA"]]
}
switch $level {
  sf_bank {
    lappend classes "lk_* in" [list -from [ports lk_*]] "mt_* in" [list -from [ports mt_*]] \
      "rs_* out" [list -to [ports {rs_* init_done}]] "rg_* in" [list -from [ports rg_*]] \
      "rg_* out" [list -to [ports rg_*]]
  }
  sf_discovery {
    lappend classes "sm_* in" [list -from [ports sm_*]] "mt_* out" [list -to [ports mt_*]] \
      "nt_* in" [list -from [ports nt_*]] "dq_* out" [list -to [ports dq_*]] "dq_ready in" [list -from [ports dq_ready]] \
      "free_* out" [list -to [ports free_*]] "snoop out" [list -to [ports {snoop_valid snoop_data*}]] \
      "snoop in" [list -from [ports {snoop_ready snoop_rsp_*}]] "rg_* in" [list -from [ports rg_*]] \
      "rg_* out" [list -to [ports rg_*]]
  }
  sf_slice {
    lappend classes "req_* in" [list -from [ports req_*]] "req_ready, rsp_* out" [list -to [ports {req_ready rsp_*}]] \
      "snoop_* in" [list -from [ports {snoop_ready snoop_rsp_*}]] "snoop_* out" [list -to [ports {snoop_valid snoop_data*}]] \
      "reg_* in" [list -from [ports reg_*]] "reg_* out" [list -to [ports {reg_ack reg_rdata*}]]
    foreach {label pattern} {lk lk_* mt mt_* rs {rs_* init_done} rg_in {rg_req rg_write rg_addr* rg_wdata*}
                             rg_out {rg_ack rg_rdata*} sm sm_* nt nt_* dq {dq_valid dq_source* dq_op* dq_cluster* dq_id* dq_line* dq_tracker* dq_presence* dq_owned}
                             dq_ready dq_ready free free_* snoop_out {snoop_valid snoop_data*} snoop_in {snoop_ready snoop_rsp_*}} {
      set pins [get_pins -quiet -of_objects $partitions -filter "direction == input"]
      set chosen {}
      foreach pattern_one $pattern {
        foreach pin $pins {
          if {[string match $pattern_one [get_property $pin lib_pin_name]]} {
            lappend chosen $pin
          }
        }
      }
      if {[llength $chosen] > 0} {
        lappend classes "to partition $label" [list -to $chosen]
      }
      set chosen {}
      foreach pattern_one $pattern {
        foreach pin [get_pins -quiet -of_objects $partitions -filter "direction == output"] {
          if {[string match $pattern_one [get_property $pin lib_pin_name]]} {
            lappend chosen $pin
          }
        }
      }
      if {[llength $chosen] > 0} {
        lappend classes "from partition $label" [list -from $chosen]
      }
    }
  }
}

# REPORT
puts [format "classes %s %s period %.0f ps" $level $corner $period]
foreach {label selection} $classes {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "class %-26s no path" $label]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts [format "class %-26s slack %7.1f ps  share %5.1f%%  data %6.1f ps  %s -> %s" $label $slack \
    [expr {100.0 * ($period - $slack) / $period}] $data [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
