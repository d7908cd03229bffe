# SPARE CELLS (second base)
# Run after global placement, before legalization, the clock tree and repair. Clusters of spare cells are
# planned so that every register of the level lies within SPARE_RADIUS_UM (Manhattan) of a cluster's
# centre: the centres are picked greedily from a grid of SPARE_GRID_UM over the rows, each time where they
# reach the most registers that no cluster reaches yet. The bar is 30 um on the routed layout, and the
# radius planned here leaves room for legalization and for the cluster's own spread.
#
# Each cluster holds the cells of SPARE_MIX and one tie cell (SPARE_TIE) of its own, which ties every
# input low. The flop is a scan flop with its clock, data, scan input and scan enable tied, so that it is
# no clock sink and stands on no chain until an ECO stitches it in. Outputs stay open. Gates, buffers and the tie cell are dont_touch; the flop is left free, since
# the tree builder stops on a dont_touch flop. Every instance is named spare_cNN_KIND_I, so that an ECO
# finds them by the prefix spare_.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(SPARE_RADIUS_UM) * $dbu)}]
set step [expr {round($::env(SPARE_GRID_UM) * $dbu)}]

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 910 "Spares: no register found"
}

# CANDIDATE CENTRES
# A grid point counts where a row lies under it and no macro or placement blockage covers it. Soft
# blockages count too: they keep room for hold buffers beside the SRAM pins.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set candidates {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {[inside $x $y $rows] && ![inside $x $y $blocked]} {
      lappend candidates [list $x $y]
    }
  }
}

# GREEDY COVER
set reach {}
foreach candidate $candidates {
  lassign $candidate cx cy
  set near {}
  set index 0
  foreach register $registers {
    lassign $register rx ry
    if {abs($rx - $cx) + abs($ry - $cy) <= $radius} {
      lappend near $index
    }
    incr index
  }
  lappend reach $near
}
set open [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set open $index 1
}
set centres {}
while {[dict size $open] > 0} {
  set best -1
  set best_count 0
  set position 0
  foreach near $reach {
    set count 0
    foreach index $near {
      if {[dict exists $open $index]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $position
      set best_count $count
    }
    incr position
  }
  if {$best < 0} {
    utl::error FLW 911 "Spares: [dict size $open] registers lie beyond $::env(SPARE_RADIUS_UM) um of every candidate centre"
  }
  lappend centres [lindex $candidates $best]
  foreach index [lindex $reach $best] {
    dict unset open $index
  }
}

# CLUSTERS
# The cells stand in two rows from the centre's row up, side by side around the centre; legalization
# then moves them, and the cells around them, to free sites.
proc row_at {x y rows} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return [list $y0 [expr {$y1 - $y0}] $orient]
    }
  }
  return {}
}

set mix $::env(SPARE_MIX)
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 912 "Spares: no cell $::env(SPARE_TIE)"
}
set masters {}
foreach name $mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 912 "Spares: no cell $name"
  }
  lappend masters $master
}
set width 0
foreach master [concat $masters [list $tie_master]] {
  incr width [$master getWidth]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

set cluster 0
set count 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_c%02d" $cluster]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1
  set cells [list $tie]
  set kinds [dict create]
  foreach master $masters {
    regexp {^([A-Z]+[0-9]*?)(x|_)} [$master getName] - kind
    set kind [string tolower $kind]
    set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  set row [row_at $cx $cy $rows]
  lassign $row y0 height orient
  set half [expr {($width / 2 / $site_width + 1) * $site_width}]
  set x [expr {$cx - $half / 2}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y $y0
  set start $x
  foreach inst $cells {
    set w [[$inst getMaster] getWidth]
    if {$x + $w - $start > $half && $y == $y0} {
      set x $start
      set y [expr {$y0 + $height}]
      if {$y + $height > [$core yMax]} {
        set y [expr {$y0 - $height}]
      }
    }
    $inst setOrient [expr {$y == $y0 ? $orient : ($orient eq "R0" ? "MX" : "R0")}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $w
    incr count
  }
  incr cluster
}
global_connect

# PLANNED REACH
set worst 0
foreach register $registers {
  lassign $register rx ry
  set nearest -1
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
  }
}
puts [format "spares: %d clusters, %d cells, %d registers, farthest register %.1f um from a planned centre" \
  $cluster $count [llength $registers] [expr {double($worst) / $dbu}]]
