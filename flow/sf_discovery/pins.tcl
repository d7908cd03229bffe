# PIN EDGE
# The partition sits in the elbow's bottom left corner, so every pin goes on its top edge, on M5, facing
# the slice's own logic. The snoop ports take the left end, nearest the slice's snoop pins on the left
# edge, and clk is in the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

place_pin -pin_name clk -layer M5 -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -force_to_die_boundary
set snoop_end [expr {[$die dx] / double($dbu) / 3}]
set snoop_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[string match snoop_* [$bterm getName]]} {
    lappend snoop_pins [$bterm getName]
  } else {
    lappend other_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $snoop_pins -region top:0-$snoop_end
set_io_pin_constraint -pin_names $other_pins -region top:*

# place_pins keeps its slots clear of the M5 supply straps that end on this edge.
set ::env(PLACE_PINS_ARGS) "-corner_avoidance 2"
