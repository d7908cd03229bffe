source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(ECO_START_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# NAMES
# The database escapes brackets in names, the netlists do not.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [escaped $name]]
  if { $inst eq "NULL" } {
    set inst [$::block findInst $name]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 921 "ECO: no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet [escaped $name]]
  if { $net eq "NULL" } {
    set net [$::block findNet $name]
  }
  if { $net eq "NULL" } {
    utl::error FLW 922 "ECO: no net $name"
  }
  return $net
}

# EDITS
# The edits come from the query of the start netlist (scripts/eco1_drop_limit.py). Every net whose pins
# change is kept, so that only those are routed again.
set added {}
set touched {}
# nets that lose a pin; the others only gain pins
set lost {}

proc eco_net { name } {
  odb::dbNet_create $::block [escaped $name]
}

proc eco_cell { name master pins } {
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 923 "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [escaped $name]]
  lappend ::added $inst
  foreach { pin net } $pins {
    set net [find_net $net]
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    if { [$iterm isInputSignal] } {
      set net [past_edge_buffers $iterm]
    }
    lappend ::touched $net
  }
}

# Beside the pins the top's wires fill the tracks, so a new input taken from a net there moves past the
# buffers that lead from the pin inwards (a port's hold and input buffers), to the net of the first
# buffer whose output lies more than EDGE um inside the die. A buffer passes its input unchanged, so the
# function is the same, and sign-off's equivalence checks prove it.
proc near_edge { inst } {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set edge [expr { 3 * $::dbu }]
  return [expr { [$box xMin] < [$die xMin] + $edge || [$box xMax] > [$die xMax] - $edge ||
                 [$box yMin] < [$die yMin] + $edge || [$box yMax] > [$die yMax] - $edge }]
}

proc past_edge_buffers { iterm } {
  for { set step 0 } { $step < 4 } { incr step } {
    set net [$iterm getNet]
    set loads {}
    set driver "NULL"
    foreach other [$net getITerms] {
      if { $other eq $iterm } {
        continue
      }
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      } else {
        lappend loads $other
      }
    }
    if { $driver eq "NULL" || ![near_edge $driver] || [llength $loads] != 1 } {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      return $net
    }
    set out [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $out
    puts "eco edit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] past [$buffer getName] to [$out getName]"
  }
  return [$iterm getNet]
}

proc eco_move { name pin net } {
  set iterm [[find_inst $name] findITerm $pin]
  lappend ::touched [$iterm getNet]
  lappend ::lost [$iterm getNet]
  $iterm disconnect
  set net [find_net $net]
  $iterm connect $net
  lappend ::touched $net
}

foreach corner {slow fast} {
  puts [format "eco before: %s setup wns %.1f hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_EDITS)

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, taken over a few passes so that cells
# joined only to new cells follow those.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set placed_new {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED" } {
          lassign [center $neighbour] neighbour_x neighbour_y
          incr x $neighbour_x
          incr y $neighbour_y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
      $inst setPlacementStatus PLACED
    }
  }
}

# Every start cell is locked, so that only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN AND CLOCK
# The new flops go into the scan chain ahead of the nearest register-map flop, and take its clock leaf
# and scan enable, so that no clock cell is added or moved.
set flops [lmap name $eco_flops { find_inst $name }]
set x 0
set y 0
foreach flop $flops {
  lassign [center $flop] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
set x [expr { $x / [llength $flops] }]
set y [expr { $y / [llength $flops] }]
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] >= 0 || ![string match "u_regs.*" [$inst getName]]
       || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [center $inst] inst_x inst_y
  set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
  if { $nearest eq "" || $distance < $nearest_distance } {
    set nearest $inst
    set nearest_distance $distance
  }
}
puts "eco scan: ahead of [$nearest getName], [format %.1f [expr { double($nearest_distance) / $dbu }]] um away"

# The leaf must come from the clock port through buffers alone: a gate above it would hold the limit
# flops' reset off while the bank is idle.
set clock_net [[$nearest findITerm CLK] getNet]
set net $clock_net
while { [$net getBTerms] eq "" } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 924 "ECO: clock leaf [$clock_net getName] is not driven through buffers alone"
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
    }
  }
}
puts "eco clock: leaf [$clock_net getName] reaches port [[lindex [$net getBTerms] 0] getName] through buffers"

set scan_in [$nearest findITerm SI]
set chain_net [$scan_in getNet]
$scan_in disconnect
lappend touched $chain_net
lappend lost $chain_net
foreach flop $flops {
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set chain_net [[$flop findITerm QN] getNet]
}
$scan_in connect $chain_net
lappend touched [[$nearest findITerm SE] getNet] [[$nearest findITerm CLK] getNet]

# HOLD
# Every register pin whose fan-in changed is checked on placement estimates, and one that holds less than
# the margin gets a delay buffer ahead of it. The margin covers the 5% OCV that sign-off adds.
proc changed_endpoints { cells } {
  set endpoints {}
  set seen {}
  set queue $cells
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if { [string match SDFH* $master] || [string match fakeram* $master] } {
          lappend endpoints "[$next getName]/[[$load getMTerm] getName]"
        } elseif { [lsearch -exact $seen $next] < 0 && ![string match ICG* $master] } {
          lappend seen $next
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $endpoints]
}

# The buffer goes on the input pin nearest the register, along the shortest path, that keeps enough setup
# slack for it, so that it delays the short path alone.
proc hold_pin { endpoint setup_floor } {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
  set pins [lreverse [lmap point [get_property $path points] { get_property $point pin }]]
  foreach pin $pins {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin slack_max] >= $setup_floor } {
      return $pin
    }
  }
  return [get_pins $endpoint]
}

set hold_margin 10.0
set setup_floor 45.0
set endpoints [changed_endpoints [concat $added [list [find_inst [lindex $eco_flops end]]]]]
puts "eco hold: [llength $endpoints] register pins with new fan-in"
set hold_buffers {}
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set round_buffers {}
  foreach endpoint $endpoints {
    set slack [get_property [get_pins $endpoint] slack_min]
    if { $slack >= $hold_margin } {
      continue
    }
    set pin [hold_pin $endpoint $setup_floor]
    set inst [[$block findITerm [get_full_name $pin]] getInst]
    lassign [center $inst] inst_x inst_y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr { double($inst_x) / $dbu }] [expr { double($inst_y) / $dbu }]] \
      -buffer_name eco1_hold -net_name eco1_hold_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend added $buffer
    lappend round_buffers $buffer
    lappend lost [[$buffer findITerm A] getNet]
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend touched [$iterm getNet]
      }
    }
    puts [format "eco hold %d: %s held %.1f ps, %s at %s" $round $endpoint $slack [$buffer getName] [get_full_name $pin]]
  }
  if { ![llength $round_buffers] } {
    break
  }
  lappend hold_buffers {*}$round_buffers

  # Only the new buffers move into free sites.
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $round_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
puts "eco hold: [llength $hold_buffers] delay buffers"

# ROUTING
set rerouted {}
# A net that only gains pins keeps its wire, and the router adds the branches to its new pins; a net that
# loses a pin is routed anew.
set kept {}
foreach net [lsort -unique $touched] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    if { $net ni $lost } {
      lappend kept [$net getName]
      lappend rerouted [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco route: [llength $rerouted] touched nets; [llength $kept] keep their wires and gain branches: [lsort $kept]"
puts "eco route: [expr { [llength $rerouted] - [llength $kept] }] nets without wires: [lsort [lmap name $rerouted { if { $name in $kept } continue; set name }]]"
# The router may move sound wires to make way for new ones, and global routing reroutes nets that cross
# crowded edges. The top's wires meet the port nets' wires where the release left them, and the clock
# tree is frozen, so every port net and clock net is taken out of the router's view while the touched
# nets are routed: its wire is
# detached and stands as obstructions, and the net is marked special, so that the router neither routes
# nor moves it. The same wires go back afterwards. Other nets may still be moved aside; sign-off's
# nets_rerouted counts them with the touched nets. A held wire's shapes on the first layer are left out,
# since they meet the cells' pins.
proc wire_boxes { wire } {
  set boxes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        error "eco: a block via in [[$wire getNet] getName]"
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# The parts of a box outside every pin box on its layer
proc outside_pins { shape pins } {
  set pieces [list $shape]
  foreach pin $pins {
    lassign $pin pin_layer px1 py1 px2 py2
    set next {}
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      if { $layer ne $pin_layer || $x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2 } {
        lappend next $piece
        continue
      }
      if { $y1 < $py1 } { lappend next [list $layer $x1 $y1 $x2 $py1] }
      if { $y2 > $py2 } { lappend next [list $layer $x1 $py2 $x2 $y2] }
      set cy1 [expr { max($y1, $py1) }]
      set cy2 [expr { min($y2, $py2) }]
      if { $x1 < $px1 } { lappend next [list $layer $x1 $cy1 $px1 $cy2] }
      if { $x2 > $px2 } { lappend next [list $layer $px2 $cy1 $x2 $cy2] }
    }
    set pieces $next
  }
  return $pieces
}

global_route -end_incremental

# Near the pins, which lie on the die's edges, a held wire stands only PIN_ZONE away from every pin: the
# router judges a pin's end against an obstruction more strictly than against a wire, and such marks
# would keep it from closing on the marks that matter.
set pin_zone [expr { round(0.15 * $dbu) }]
set edge [expr { $dbu }]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set pin_zones {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      lappend pin_zones [list [$pin getTechLayer] [expr { [$pin xMin] - $pin_zone }] [expr { [$pin yMin] - $pin_zone }] \
        [expr { [$pin xMax] + $pin_zone }] [expr { [$pin yMax] + $pin_zone }]]
    }
  }
}

# CONTEXT
# The top's wires that run inside the bank's outline (scripts/eco_context.py) stand as obstructions while
# the touched nets are routed in detail, so that the new wires keep clear of the frozen top. They come
# after global routing, which would otherwise reroute every net whose edges they fill.
set tech [$db getTech]
source $::env(ECO_CONTEXT)
puts "eco context: [llength $context_obstructions] obstructions from the top"

# Other nets may make way. In the second try (ECO_HOLD_BAND = 1, after a first that left marks) they may
# not move into the band along the die's edges where the top's wires come in: a net whose wire reaches
# into that band is held too, unless the touched nets' global routes run beside it (the bins of 2 um that
# their guides, grown by one bin, cover).
set hold_band [expr { [info exists ::env(ECO_HOLD_BAND)] && $::env(ECO_HOLD_BAND) }]
set band [expr { round(1.5 * $dbu) }]
puts "eco route: edge band held: $hold_band"
set bin [expr { 2 * $dbu }]
array set open_bins {}
foreach name $rerouted {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for { set bx [expr { [$box xMin] / $bin - 1 }] } { $bx <= [$box xMax] / $bin + 1 } { incr bx } {
      for { set by [expr { [$box yMin] / $bin - 1 }] } { $by <= [$box yMax] / $bin + 1 } { incr by } {
        set open_bins($bx,$by) 1
      }
    }
  }
}
proc in_open_bins { box } {
  upvar #0 open_bins open_bins bin bin
  for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
    for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
      if { [info exists open_bins($bx,$by)] } {
        return 1
      }
    }
  }
  return 0
}
puts "eco route: the touched nets' guides open [array size open_bins] bins of 2 um"

# A net whose wire on the first two layers crosses a new cell must make way for that cell's shapes.
set new_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc crosses_new_cells { wire } {
  upvar #0 new_boxes new_boxes
  set box [$wire getBBox]
  set near {}
  foreach cell $new_boxes {
    lassign $cell x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      lappend near $cell
    }
  }
  if { $near eq {} } {
    return 0
  }
  foreach shape [wire_boxes $wire] {
    lassign $shape layer sx1 sy1 sx2 sy2
    if { [$layer getName] ni {M1 M2} } {
      continue
    }
    foreach cell $near {
      lassign $cell x1 y1 x2 y2
      if { $sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2 } {
        return 1
      }
    }
  }
  return 0
}

set held {}
set held_obstructions {}
set held_ports 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $rerouted || $wire eq "NULL" || [$net isSpecial] } {
    continue
  }
  set box [$wire getBBox]
  if { [crosses_new_cells $wire] } {
    continue
  } elseif { [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK" } {
    incr held_ports
  } elseif { !$hold_band || [in_open_bins $box] ||
             ([$box xMin] > $die_x1 + $band && [$box xMax] < $die_x2 - $band &&
              [$box yMin] > $die_y1 + $band && [$box yMax] < $die_y2 - $band) } {
    continue
  }
  foreach shape [wire_boxes $wire] {
    if { [[lindex $shape 0] getName] eq "M1" } {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    if { $x1 > $die_x1 + $edge && $x2 < $die_x2 - $edge && $y1 > $die_y1 + $edge && $y2 < $die_y2 - $edge } {
      lappend held_obstructions [odb::dbObstruction_create $block {*}$shape]
      continue
    }
    foreach piece [outside_pins $shape $pin_zones] {
      lappend held_obstructions [odb::dbObstruction_create $block {*}$piece]
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco route: [llength $held] nets held out of the router's view ($held_ports port and clock nets), as [llength $held_obstructions] obstructions"

# A wire that the release left beside a top's wire may stand closer to it than the router allows against an
# obstruction, which sign-off's check of the slice passed. The router would tear such a net up to mend a
# mark that is not there, so the marks found before routing name nets that are held too.
detailed_route -check_only -output_drc $::env(ECO_REPORTS)/eco_route_before.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set report [open $::env(ECO_REPORTS)/eco_route_before.rpt]
set before [regexp -all -inline {srcs: net:(\S+) obstruction:\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set marked {}
set margin [expr { 1.5 + 0.0 }]
set die_um [lmap v [list $die_x1 $die_y1 $die_x2 $die_y2] { expr { double($v) / $dbu } }]
foreach { match name x1 y1 x2 y2 } $before {
  # only the marks in the band along the edges, where the top's wires come in
  lassign $die_um dx1 dy1 dx2 dy2
  if { $x1 > $dx1 + $margin && $x2 < $dx2 - $margin && $y1 > $dy1 + $margin && $y2 < $dy2 - $margin } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" || $name in $rerouted || [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  lappend marked $name
  set wire [$net getWire]
  foreach shape [wire_boxes $wire] {
    if { [[lindex $shape 0] getName] ne "M1" } {
      lappend held_obstructions [odb::dbObstruction_create $block {*}$shape]
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco route: [expr { [llength $before] / 6 }] marks before routing; held too, for marks along the edges: [lsort -unique $marked]"

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
# The router's marks against the obstructions count too: each would stand against the top or a held net.
set report [open $::env(ECO_REPORTS)/eco_route_drc.rpt]
set marks [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco route: $marks marks left"
if { $marks > 0 } {
  error "eco route: the router left $marks marks"
}
foreach obstruction [concat $context_obstructions $held_obstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach pair $held {
  lassign $pair net wire
  $wire attach $net
  $net clearSpecial
}
puts "eco context: [llength [$block getObstructions]] obstructions left"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORTS)/eco_check.spef
read_spef $::env(ECO_REPORTS)/eco_check.spef
foreach corner {slow fast} {
  puts [format "eco after: %s setup wns %.1f hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set new_pins [get_pins $endpoints]
report_checks -path_delay max -corner slow -to $new_pins -format end -digits 1 -group_path_count 8
report_checks -path_delay max -corner slow -to $new_pins -digits 1
report_checks -path_delay min -corner fast -to $new_pins -format end -digits 1 -group_path_count 8
report_checks -path_delay min -corner fast -to $new_pins -digits 1
# Each new cell against the mean of the other cells on its nets
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lassign [center [$other getInst]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  lassign [center $inst] inst_x inst_y
  set distance [expr { $count ? (abs($inst_x - $x / $count) + abs($inst_y - $y / $count)) / double($dbu) : 0.0 }]
  puts [format "eco place: %s %s at (%.2f, %.2f), %.1f um from the mean of its nets' other cells" [$inst getName] \
    [[$inst getMaster] getName] [expr { double($inst_x) / $dbu }] [expr { double($inst_y) / $dbu }] $distance]
}
puts "eco added: [llength $added] cells, [expr { [llength [$block getInsts]] - $start_cells }] instances net of fill"
