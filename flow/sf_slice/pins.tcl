source [file join [file dirname [info script]] notch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_corner] corner_x corner_y
set corner_x [expr { $corner_x / double($dbu) }]
set corner_y [expr { $corner_y / double($dbu) }]
set discovery [[ord::get_db] findMaster sf_discovery]
set discovery_width [expr { [$discovery getWidth] / double($dbu) }]
set discovery_height [expr { [$discovery getHeight] / double($dbu) }]

# Spread the ports whose names match along one edge segment, in bus order.
proc spread_pins { patterns layer x0 y0 x1 y1 } {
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
    set x [expr { $x0 + ($x1 - $x0) * $fraction }]
    set y [expr { $y0 + ($y1 - $y0) * $fraction }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.4}
    incr i
  }
  puts "pins: $count on $layer from ($x0, $y0) to ($x1, $y1) for $patterns"
}

# CLOCK
place_pin -pin_name clk -layer M5 -location [list [expr { $corner_x + 0.6 }] $corner_y] -pin_size {0.024 0.4}

# LLC PORTS
# Both buses stay within 58 um of the inner corner, beside the ingress and response registers.
spread_pins {req_*} M4 $corner_x [expr { $corner_y + 2 }] $corner_x [expr { $corner_y + 58 }]
spread_pins {rsp_*} M5 [expr { $corner_x + 2 }] $corner_y [expr { $corner_x + 58 }] $corner_y

# MESH STOP
spread_pins {snoop_*} M4 0 [expr { $discovery_height + 2 }] 0 [expr { $corner_y - 2 }]

# REGISTER PORT, SCAN AND RESET
spread_pins {reg_* scan_* test_mode rst_n} M5 [expr { $discovery_width + 2 }] 0 [expr { $corner_x - 2 }] 0
