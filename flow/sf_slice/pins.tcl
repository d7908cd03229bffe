source [file join [file dirname [info script]] notch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_corner] corner_x corner_y
set corner_x [expr { $corner_x / double($dbu) }]
set corner_y [expr { $corner_y / double($dbu) }]
set discovery [[ord::get_db] findMaster sf_discovery]
set discovery_width [expr { [$discovery getWidth] / double($dbu) }]
set discovery_height [expr { [$discovery getHeight] / double($dbu) }]

# Every pin lies inside the die, on a track of its layer, and reaches 0.4 um inwards. The router treats
# the notch as an obstruction, so pins on its edges stand a further 0.1 um back from it.
proc track_snap { layer axis value } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $first }]
  set index [expr { round(($value * $dbu - $first) / double($pitch)) }]
  return [expr { ($first + $index * $pitch) / double($dbu) }]
}

proc edge_pin { name layer x y inward } {
  lassign [dict get {left {-0.3 0} right {0.2 0} down {0 -0.3} up {0 0.2}} $inward] dx dy
  if { $dx != 0 } {
    set size {0.4 0.024}
    set y [track_snap $layer y $y]
  } else {
    set size {0.024 0.4}
    set x [track_snap $layer x $x]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr { $x + $dx }] [expr { $y + $dy }]] -pin_size $size
}

# Spread the ports whose names match along one edge segment, in bus order. Inward is the direction
# from the edge into the die.
proc spread_pins { patterns layer x0 y0 x1 y1 inward } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  if { $count == 0 } {
    error "spread_pins: no port matches $patterns"
  }
  set i 0
  foreach name $names {
    set fraction [expr { ($i + 0.5) / $count }]
    edge_pin $name $layer [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }] $inward
    incr i
  }
  puts "pins: $count on $layer from ($x0, $y0) to ($x1, $y1) for $patterns"
}

# CLOCK
edge_pin clk M5 [expr { $corner_x + 0.6 }] $corner_y down

# LLC PORTS
# Both buses stay within 58 um of the inner corner, beside the ingress and response registers.
spread_pins {req_*} M4 $corner_x [expr { $corner_y + 2 }] $corner_x [expr { $corner_y + 58 }] left
spread_pins {rsp_*} M5 [expr { $corner_x + 2 }] $corner_y [expr { $corner_x + 58 }] $corner_y down

# MESH STOP
spread_pins {snoop_*} M4 0 [expr { $discovery_height + 2 }] 0 [expr { $corner_y - 2 }] right

# REGISTER PORT, SCAN AND RESET
spread_pins {reg_* scan_* test_mode rst_n} M5 [expr { $discovery_width + 2 }] 0 [expr { $corner_x - 2 }] 0 up
