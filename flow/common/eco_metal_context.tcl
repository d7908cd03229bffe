foreach lef $::env(CONTEXT_LEFS) {
  read_lef $lef
}
read_def $::env(CONTEXT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {round($::env(CONTEXT_EDGE_UM) * $dbu)}]
set pin_zone [expr {round($::env(CONTEXT_PIN_UM) * $dbu)}]
set top_level [[[[ord::get_db] getTech] findLayer $::env(CONTEXT_TOP_LAYER)] getRoutingLevel]

# INSTANCES
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CONTEXT_PARTITION)} {
    lappend instances $inst
  }
}
if {[llength $instances] == 0} {
  utl::error FLW 951 "Context: no instance of $::env(CONTEXT_PARTITION)"
}

# A point of the top in the partition's coordinates, by the instance's orientation
proc local_box {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]; set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]]}
    MX {set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]; set ys [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y2}]]}
    MY {set xs [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x2}]]; set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]]}
    R180 {set xs [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x2}]]; set ys [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y2}]]}
    default {utl::error FLW 952 "Context: [$inst getName] stands in [$inst getOrient]"}
  }
  return [list {*}[lsort -integer $xs] {*}[lsort -integer $ys]]
}

# The partition's pins, in its coordinates, from its own abstract
set master [[lindex $instances 0] getMaster]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc near_pin {layer x1 y1 x2 y2} {
  foreach pin $::pins {
    lassign $pin pin_layer px1 py1 px2 py2
    if {$pin_layer eq $layer && $x2 > $px1 - $::pin_zone && $x1 < $px2 + $::pin_zone
        && $y2 > $py1 - $::pin_zone && $y1 < $py2 + $::pin_zone} {
      return 1
    }
  }
  return 0
}

# SHAPES
# Every signal shape of the top that lies inside an instance, on the partition's routing layers and the
# cuts between them. Shapes in the band along the outline and beside the partition's pins are left out:
# the top's wires meet the pins there, as they do in every release.
set width [$master getWidth]
set height [$master getHeight]
set boxes {}
proc take {layer x1 y1 x2 y2} {
  set level [$layer getRoutingLevel]
  if {$level == 0} {
    set below [$layer getLowerLayer]
    if {$below eq "NULL" || [$below getRoutingLevel] >= $::top_level} {
      return
    }
  } elseif {$level > $::top_level} {
    return
  }
  foreach inst $::instances {
    set box [$inst getBBox]
    if {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]} {
      continue
    }
    lassign [local_box $inst $x1 $y1 $x2 $y2] lx1 lx2 ly1 ly2
    set lx1 [expr {max($lx1, 0)}]
    set ly1 [expr {max($ly1, 0)}]
    set lx2 [expr {min($lx2, $::width)}]
    set ly2 [expr {min($ly2, $::height)}]
    if {$lx1 < $::edge || $ly1 < $::edge || $lx2 > $::width - $::edge || $ly2 > $::height - $::edge} {
      continue
    }
    if {[near_pin [$layer getName] $lx1 $ly1 $lx2 $ly2]} {
      continue
    }
    lappend ::boxes "[$layer getName] $lx1 $ly1 $lx2 $ly2"
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          take [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        take [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

set boxes [lsort -unique $boxes]
set out [open $::env(CONTEXT_BOXES) w]
foreach box $boxes {
  puts $out $box
}
close $out
puts "context: [llength $boxes] shapes of the top inside [llength $instances] instances of $::env(CONTEXT_PARTITION)"
