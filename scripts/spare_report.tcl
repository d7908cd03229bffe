set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set bar_um 30.0
set spread_um 6.0
set mix [lsort [concat $::env(SPARE_MIX) [list $::env(SPARE_TIE)]]]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach abstract [split [expr {[info exists ::env(SPARE_LEFS)] ? $::env(SPARE_LEFS) : ""}]] {
  if {$abstract ne ""} {
    read_lef $abstract
  }
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL: $::env(SPARE_DEF) holds no design $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# CELLS
# Standard cells are counted as the shares check counts them: no macros, tap cells, fill or decap.
set cells 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set registers {}
set clusters [dict create]
set types [dict create]
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "instance,cell,x_um,y_um,orientation"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] - cluster]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters $cluster $inst
    dict incr types $name
    lassign [$inst getLocation] x y
    puts $list_file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] $name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$inst getOrient]]
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
    lappend registers $inst
  }
}
close $list_file
if {$spares == 0} {
  puts "FAIL: $level has no spare cells"
  exit 1
}

# CLUSTERS
# A cluster's centre is the mean of its cells' centres. Its spread is its farthest cell from that centre.
# Each cluster must hold the inserted mix, every input on its own tie net and every output open.
set centres {}
set widest 0.0
set faults {}
dict for {cluster insts} $clusters {
  set cells_found [lsort [lmap inst $insts {[$inst getMaster] getName}]]
  if {$cells_found ne $mix} {
    lappend faults "$cluster holds $cells_found"
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set is_tie [string match TIE* [[$inst getMaster] getName]]
      if {[$iterm isInputSignal] && $net_name ne "spare_${cluster}_tie_lo"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on '$net_name'"
      } elseif {[$iterm isOutputSignal] && !$is_tie && $net_name ne ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives $net_name"
      } elseif {[$iterm isOutputSignal] && $is_tie && $net_name ne "spare_${cluster}_tie_lo"} {
        lappend faults "[$inst getName] drives '$net_name'"
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $insts]}]
  set cy [expr {$sum_y / [llength $insts]}]
  foreach inst $insts {
    lassign [centre $inst] x y
    set widest [expr {max($widest, (abs($x - $cx) + abs($y - $cy)) / $dbu)}]
  }
  lappend centres [list $cluster $cx $cy]
  puts [format "cluster %s: %d cells, centre %.2f %.2f um" $cluster [llength $insts] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}

# REACH
# The fourth-nearest cluster tells how far a change of release 1.2's size reaches for its cells.
set farthest 0.0
set farthest_register ""
set fourth 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set distances {}
  foreach entry $centres {
    lassign $entry cluster cx cy
    lappend distances [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
  }
  set distances [lsort -real $distances]
  set nearest [lindex $distances 0]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
  }
  if {[llength $distances] >= 4} {
    set fourth [expr {max($fourth, [lindex $distances 3])}]
  }
}

# SUMMARY
set summary {}
dict for {type count} $types {
  lappend summary "$count $type"
}
puts [format "level %s: %d clusters, %d spare cells (%s)" $level [dict size $clusters] $spares [join $summary ", "]]
puts [format "share %.2f%% of %d standard cells, %.2f%% of %.1f um2 standard-cell area (%.1f um2)" \
  [expr {100.0 * $spares / $cells}] $cells [expr {100.0 * $spare_area / $cell_area}] $cell_area $spare_area]
puts [format "spread %.1f um at most from a cluster's centre, limit %.0f um" $widest $spread_um]
puts [format "reach %.1f um from register %s to its nearest cluster, bar %.0f um, %d registers" \
  $farthest $farthest_register $bar_um [llength $registers]]
puts [format "reach of four clusters %.1f um at most" $fourth]
foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $registers] == 0 || $farthest > $bar_um || $widest > $spread_um || [llength $faults] > 0} {
  puts "FAIL: spare clusters"
  exit 1
}
puts "pass: every cluster as inserted, every register within $bar_um um of one"
