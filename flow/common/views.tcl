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
set edge_detail 1.0
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $::env(VIEW_DIR)/$level.lef
}

# PIN METAL INTO THE PORTS
# The writer repeats each pin and the wire that leaves it as obstructions, which have no net, and a wire
# of the slice that ends on the pin then breaks the end-of-line rule against them. Those shapes, and the
# shapes of the edge band that touch them on the same layer, are the pin's own net, so they move from
# the obstructions into the pin's port. Dropping them would let the slice route across that metal.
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

  # pins and band obstructions
  set pin_shapes {}
  set port_end {}
  set band {}
  set section ""
  set index -1
  foreach line $lines {
    incr index
    if { [regexp {^  SIZE (\S+) BY (\S+)} $line - width height] } {
      set inner [list $edge_detail $edge_detail [expr {$width - $edge_detail}] [expr {$height - $edge_detail}]]
    } elseif { [regexp {^  PIN (\S+)} $line - pin] } {
      set section pin
      set power 0
    } elseif { [regexp {^  OBS} $line] } {
      set section obs
    } elseif { $section eq "pin" && [regexp {USE (POWER|GROUND)} $line] } {
      set power 1
    } elseif { $section eq "pin" && !$power && [regexp {^    END} $line] } {
      dict set port_end $pin $index
    } elseif { [regexp {^\s+LAYER (\S+)} $line - layer] } {
    } elseif { [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line - x0 y0 x1 y1] } {
      set shape [list $x0 $y0 $x1 $y1]
      if { $section eq "pin" && !$power } {
        dict lappend pin_shapes $layer [list $pin $shape]
      } elseif { $section eq "obs" } {
        lassign $inner ix0 iy0 ix1 iy1
        if { $x1 <= $ix0 || $y1 <= $iy0 || $x0 >= $ix1 || $y0 >= $iy1 } {
          lappend band [list $index $layer $shape]
        }
      }
    }
  }

  # grow each pin through the band shapes it touches
  set owner {}
  set front $pin_shapes
  while { [dict size $front] > 0 } {
    set next {}
    foreach item $band {
      lassign $item index layer shape
      if { [dict exists $owner $index] || ![dict exists $front $layer] } {
        continue
      }
      foreach reached [dict get $front $layer] {
        lassign $reached pin pin_shape
        if { [touches $shape $pin_shape] } {
          dict set owner $index [list $pin $layer $shape]
          dict lappend next $layer [list $pin $shape]
          break
        }
      }
    }
    set front $next
  }

  set added {}
  dict for {index found} $owner {
    lassign $found pin layer shape
    dict lappend added $pin "      LAYER $layer ;" "        RECT  $shape ;"
  }
  set port_line {}
  dict for {pin index} $port_end {
    if { [dict exists $added $pin] } {
      dict set port_line $index [dict get $added $pin]
    }
  }

  # CUTS NEAR THE EDGE
  # The writer leaves out cut layers, and the slice's router then lands its own vias on the pin metal
  # beside the partition's vias under it (V4 spacing at the bank's M5 pins, run 09). Every cut of the
  # partition within the edge band, and a little beyond for the spacing rule, goes into the obstructions,
  # so that the router keeps its distance from them and still reaches each pin where there is room.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr { int(($edge_detail + 0.2) * $dbu) }]
  set cuts {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  proc near_edge { die reach x0 y0 x1 y1 } {
    expr { $x0 < [$die xMin] + $reach || $y0 < [$die yMin] + $reach ||
      $x1 > [$die xMax] - $reach || $y1 > [$die yMax] - $reach }
  }
  proc add_cuts { boxes dx dy } {
    upvar cuts cuts die die reach reach dbu dbu
    foreach box $boxes {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "CUT" } {
        continue
      }
      set x0 [expr { [$box xMin] + $dx }]
      set y0 [expr { [$box yMin] + $dy }]
      set x1 [expr { [$box xMax] + $dx }]
      set y1 [expr { [$box yMax] + $dy }]
      if { [near_edge $die $reach $x0 $y0 $x1 $y1] } {
        dict lappend cuts [$layer getName] [lmap value [list $x0 $y0 $x1 $y1] { expr { double($value) / $dbu } }]
      }
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { ![$shape isVia] } {
          continue
        }
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        add_cuts [$via getBoxes] $x $y
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        add_cuts [$via getBoxes] $x $y
      }
    }
  }
  set cut_lines {}
  dict for {layer boxes} $cuts {
    lappend cut_lines "    LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      lappend cut_lines "     RECT  [join $box] ;"
    }
  }

  set kept {}
  set index -1
  foreach line $lines {
    incr index
    if { [dict exists $owner $index] } {
      continue
    }
    if { [dict exists $port_line $index] } {
      lappend kept {*}[dict get $port_line $index]
    }
    lappend kept $line
    if { [regexp {^  OBS} $line] } {
      lappend kept {*}$cut_lines
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "abstract: [dict size $owner] obstruction shapes moved into [dict size $added] signal pins,\
    [llength [lsearch -all $cut_lines *RECT*]] cut obstructions near the edge"
}
