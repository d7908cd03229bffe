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

# USED SPARES
# SPARE_USED names release 2.1's list of used spares (instance, cell, function, pins as PIN=NET;PIN=NET).
# Without it the report is release 2.0's. Names are compared without DEF's escapes.
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used [dict create]
set faults {}
proc plain {name} {
  string map {\\ ""} $name
}
if {$used_path ne ""} {
  if {[catch {open $used_path r} used_file]} {
    puts "FAIL: no used-spare list $used_path"
    exit 1
  }
  set lines [split [string trim [read $used_file]] "\n"]
  close $used_file
  if {[string trim [lindex $lines 0]] ne "instance,cell,function,pins"} {
    puts "FAIL: $used_path does not start with instance,cell,function,pins"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] ","]
    if {[llength $fields] < 4} {
      lappend faults "used list line '$line' has no pins"
      continue
    }
    set name [lindex $fields 0]
    if {[dict exists $used $name]} {
      lappend faults "$name listed twice as used"
    }
    set pins [dict create]
    foreach pair [split [lindex $fields end] ";"] {
      if {![regexp {^([^=]+)=(.+)$} $pair - pin net]} {
        lappend faults "$name: pin entry '$pair' is not PIN=NET"
        continue
      }
      dict set pins $pin [plain $net]
    }
    dict set used $name [dict create cell [lindex $fields 1] pins $pins]
  }
}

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
puts $list_file "instance,cell,x_um,y_um,orientation[expr {$used_path ne "" ? ",used" : ""}]"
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
    set row [format "%s,%s,%.3f,%.3f,%s" [$inst getName] $name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$inst getOrient]]
    if {$used_path ne ""} {
      append row [expr {[dict exists $used [$inst getName]] ? ",yes" : ",no"}]
    }
    puts $list_file $row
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
# Each cluster must hold the inserted mix, every input on its own tie net and every output open. A used
# spare's listed pins must be on the listed nets instead, and its other pins as inserted.
set centres {}
set widest 0.0
set whole [dict create]
set used_found [dict create]
set clusters_used [dict create]
dict for {cluster insts} $clusters {
  set cells_found [lsort [lmap inst $insts {[$inst getMaster] getName}]]
  if {$cells_found ne $mix} {
    lappend faults "$cluster holds $cells_found"
  }
  set cluster_used {}
  foreach inst $insts {
    set listed [dict create]
    if {[dict exists $used [$inst getName]]} {
      set entry [dict get $used [$inst getName]]
      set listed [dict get $entry pins]
      lappend cluster_used [[$inst getMaster] getName]
      dict set used_found [$inst getName] 1
      if {[dict get $entry cell] ne [[$inst getMaster] getName]} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName], listed as [dict get $entry cell]"
      }
      dict for {pin net} $listed {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
          lappend faults "[$inst getName] has no signal pin $pin"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set pin [[$iterm getMTerm] getName]
      set is_tie [string match TIE* [[$inst getMaster] getName]]
      if {[dict exists $listed $pin]} {
        if {[plain $net_name] ne [dict get $listed $pin]} {
          lappend faults "[$inst getName]/$pin on '$net_name', listed on '[dict get $listed $pin]'"
        }
      } elseif {[$iterm isInputSignal] && $net_name ne "spare_${cluster}_tie_lo"} {
        lappend faults "[$inst getName]/$pin on '$net_name'"
      } elseif {[$iterm isOutputSignal] && !$is_tie && $net_name ne ""} {
        lappend faults "[$inst getName]/$pin drives $net_name"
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
  if {[llength $cluster_used] == 0} {
    dict set whole $cluster 1
  }
  dict set clusters_used $cluster $cluster_used
  puts [format "cluster %s: %d cells, centre %.2f %.2f um" $cluster [llength $insts] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
dict for {name entry} $used {
  if {![dict exists $used_found $name]} {
    lappend faults "$name is listed as used and is no spare of $level"
  }
}

# REACH
# The fourth-nearest cluster tells how far a change of release 1.2's size reaches for its cells.
set farthest 0.0
set farthest_register ""
set fourth 0.0
set farthest_whole 0.0
set farthest_whole_register ""
foreach inst $registers {
  lassign [centre $inst] x y
  set distances {}
  set nearest_whole -1
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
    lappend distances $distance
    if {[dict exists $whole $cluster] && ($nearest_whole < 0 || $distance < $nearest_whole)} {
      set nearest_whole $distance
    }
  }
  if {$nearest_whole > $farthest_whole} {
    set farthest_whole $nearest_whole
    set farthest_whole_register [$inst getName]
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

# USE
if {$used_path ne ""} {
  dict for {cluster cells_used} $clusters_used {
    set stock [llength [dict get $clusters $cluster]]
    set kinds {}
    foreach type [lsort -unique $cells_used] {
      lappend kinds "[llength [lsearch -all -exact $cells_used $type]] $type"
    }
    puts [format "used %s: %d of %d%s, %d left" $cluster [llength $cells_used] $stock \
      [expr {[llength $kinds] > 0 ? " ([join $kinds ", "])" : ""}] [expr {$stock - [llength $cells_used]}]]
  }
  set all_used [concat {*}[dict values $clusters_used]]
  dict for {type count} $types {
    set taken [llength [lsearch -all -exact $all_used $type]]
    puts [format "used %s: %d of %d, %d left" $type $taken $count [expr {$count - $taken}]]
  }
  puts [format "used %d of %d spare cells, %d of %d clusters whole" [llength $all_used] $spares \
    [dict size $whole] [dict size $clusters]]
  if {[dict size $whole] > 0} {
    puts [format "reach %.1f um from register %s to its nearest whole cluster" $farthest_whole $farthest_whole_register]
  } else {
    puts "reach: no cluster is whole"
  }
}
foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $registers] == 0 || $farthest > $bar_um || $widest > $spread_um || [llength $faults] > 0} {
  puts "FAIL: spare clusters"
  exit 1
}
if {$used_path ne ""} {
  puts "pass: [dict size $used] used spares as listed, every other spare as inserted, every register within $bar_um um of a cluster"
} else {
  puts "pass: every cluster as inserted, every register within $bar_um um of one"
}
