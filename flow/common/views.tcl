# LIBRARIES OF ONE CORNER
# Every view is written in a session that holds its own corner alone. With both loaded, the fast model
# takes the slow clock to output and hides hold misses at the slice.
set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The view's constraints carry no driving cell, which the model would otherwise count into every arc.
# Scan and test inputs stay free, so that the model keeps the shift arcs too.
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)

# CLOCK
# The slice adds the tap latency, so the model starts at the clk port. Before the tree the clock is ideal
# and stands at the plan's own-tree budget of 240 ps, so that placed and routed views agree in their arcs.
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 240 [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $::env(VIEW_DIR)/${level}_$corner.lib
# Shapes within 1 um of the edge are written as drawn, and the rest closed. Merged or whole-layer
# obstructions cover the densely packed edge pins, and the slice's router then finds no access to them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(VIEW_DIR)/$level.lef
}

# PIN SHAPES OUT OF THE OBSTRUCTIONS
# The writer repeats each pin and the metal that touches it as an obstruction, which has no net. A
# wire of the slice that ends on the pin then breaks the end-of-line keep-out against that copy, so
# obstructions that overlap or abut a signal pin on its layer are dropped.
proc touches { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }
}

if {$corner eq "slow"} {
  set path $::env(VIEW_DIR)/$level.lef
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set pins {}
  set section ""
  foreach line $lines {
    if { [regexp {^  PIN (\S+)} $line - pin] } {
      set section pin
      set power 0
    } elseif { [regexp {^  OBS} $line] } {
      set section obs
    } elseif { $section eq "pin" && [regexp {USE (POWER|GROUND)} $line] } {
      set power 1
    } elseif { [regexp {^\s+LAYER (\S+)} $line - layer] } {
    } elseif { $section eq "pin" && !$power && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line - x0 y0 x1 y1] } {
      dict lappend pins $layer [list $x0 $y0 $x1 $y1]
    }
  }

  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    if { [regexp {^  OBS} $line] } {
      set section obs
    } elseif { [regexp {^\s+LAYER (\S+)} $line - layer] } {
    } elseif { $section eq "obs" && [dict exists $pins $layer]
               && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line - x0 y0 x1 y1] } {
      set shape [list $x0 $y0 $x1 $y1]
      set hit 0
      foreach pin [dict get $pins $layer] {
        if { [touches $shape $pin] } {
          set hit 1
          break
        }
      }
      if { $hit } {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "abstract: $dropped obstruction shapes on signal pins dropped"
}
