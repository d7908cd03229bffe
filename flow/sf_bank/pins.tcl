# PIN EDGE
# Every pin sits on the bottom edge on M5, facing the slice's steering and merge logic, with clk in the
# middle so that the tap reaches it straight.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

place_pin -pin_name clk -layer M5 -location [list [expr {[$die xCenter] / double($dbu)}] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {$bterm getName}] -region bottom:*

# place_pins keeps its slots clear of the M5 supply straps that end on this edge.
set ::env(PLACE_PINS_ARGS) "-corner_avoidance 2"
