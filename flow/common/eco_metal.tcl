foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set_thread_count $::env(ECO_THREADS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(ECO_ROUTER_HOOK)

# EDITS
# The database escapes brackets in names, the edit list does not.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 941 "ECO: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst [escaped $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "ECO: no pin $pin on $inst_name"
  }
  return $iterm
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Each net's pins before its first edit, to find the nets whose pins change
set pins_before [dict create]
proc note_net {net} {
  if {![dict exists $::pins_before [$net getName]]} {
    dict set ::pins_before [$net getName] [pin_names $net]
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  dict set ::pins_before [$net getName] {}
}

proc eco_cut {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 944 "ECO: $inst_name/$pin is on no net"
  }
  note_net $net
  $iterm disconnect
}

proc eco_join {inst_name pin name} {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 945 "ECO: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [find_net $name]
  note_net $net
  $iterm connect $net
}

source $::env(ECO_EDITS)

# TOUCHED NETS
# A net is touched when its pins change: it lost a pin, gained one, or is new. A net that lost a pin is
# routed anew; one that only gained pins keeps its wiring, and the router adds the branches to its new
# pins.
set touched {}
set gained {}
dict for {name before} $pins_before {
  set net [$block findNet $name]
  set after [pin_names $net]
  if {$after eq $before} {
    continue
  }
  lappend touched $net
  set lost 0
  foreach pin $before {
    if {[lsearch -exact -sorted $after $pin] < 0} {
      set lost 1
    }
  }
  if {!$lost && [llength $before] > 0} {
    lappend gained $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $::env(ECO_TOUCHED) w]
foreach net $touched {
  puts $list [$net getName]
}
close $list
puts "eco touched: [llength $touched] nets, [llength $gained] of them only gain pins: [lsort [lmap net $gained {$net getName}]]"

# HELD NETS
# A held net is special, with its wiring as special wires of the same shapes, so that the router sees it
# as fixed metal and neither routes nor moves it. The boxes end where the wire's shapes end: a box of
# type NONE would be read with half a width of extension at each end.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco held: $held nets as special wiring"

# CONTEXT
# In a partition, the top's shapes inside the outline (ECO_CONTEXT, one box a line: layer and corners)
# stand as obstructions, so that no new wire meets them in the assembled layout. The top's wires end at
# the partition's pins and run beside its edge wires as the release left them, which the router's check
# marks against held nets. A shape that is marked so is left out, since only held metal stands there.
if {$::env(ECO_CONTEXT) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(ECO_CONTEXT)]
  set context {}
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    lappend context [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  close $handle
  set dropped 0
  drt::check_drc -output_file $::env(ECO_REPORTS)/eco_context_drc.rpt
  set handle [open $::env(ECO_REPORTS)/eco_context_drc.rpt]
  set marks [regexp -all -inline {obstruction:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $handle]]
  close $handle
  foreach obstruction $context {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set marked 0
    foreach {match x1 y1 x2 y2 mark_layer} $marks {
      if {$mark_layer eq $layer && [$box xMax] >= round($x1 * $dbu) && [$box xMin] <= round($x2 * $dbu)
          && [$box yMax] >= round($y1 * $dbu) && [$box yMin] <= round($y2 * $dbu)} {
        set marked 1
        break
      }
    }
    if {$marked} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "eco context: [llength $context] shapes of the top, [expr {[llength $context] - $dropped}] obstructions; $dropped beside held metal left out ([expr {[llength $marks] / 6}] marks)"
}

# LAYERS
set bottom [$tech findLayer $::env(ECO_BOTTOM_LAYER)]
set top [$tech findLayer $::env(ECO_TOP_LAYER)]
set top_level [$top getRoutingLevel]

proc wire_top_level {wire} {
  set level 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

proc count_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 947 "ECO: the router wrote no report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# A net that keeps wiring above the top layer would be routed anew by a route that ends at the top
# layer. The route therefore reaches up to the highest layer of the wiring kept, and the router's hook
# (ECO_ROUTER_HOOK) holds every touched net to the layers up to the top layer as far as it can. The
# splice names each net that gains wiring above them.
set route_level $top_level
foreach net $gained {
  set route_level [expr {max($route_level, [wire_top_level [$net getWire]])}]
}
set route_top [$tech findRoutingLayer $route_level]
puts "eco route: [llength $touched] nets on [$bottom getName] to [$top getName], up to [$route_top getName] for the wiring kept"

set_routing_layers -signal [$bottom getName]-[$top getName]
eco_keep_layers [lmap net $touched {$net getName}] [$bottom getName] [$top getName]
global_route -guide_file $::env(ECO_REPORTS)/eco_route.guide -verbose
detailed_route -bottom_routing_layer [$bottom getName] -top_routing_layer [$route_top getName] \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
set violations [count_violations $::env(ECO_REPORTS)/eco_route_drc.rpt]

# RESULT
write_def $::env(ECO_SCRATCH_DEF)
set faults [eco_wiring_faults]
puts "eco route: $violations router violations, $faults wiring faults"
if {$violations > 0 || $faults > 0} {
  utl::error FLW 946 "ECO: the router left $violations violations and $faults wiring faults"
}
