set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

# TARGETS
# Utilization is the planned figure and is reported only. Hold buffers and SLVT cells are limits.
set planned_utilization [dict create sf_bank 53 sf_discovery 58]
set hold_limit 10.0
set slvt_limit 28.0

# The router's hold repair names every buffer it inserts hold<number>, and no other step uses that name.
# The second base's scan-input class adds its delay buffers as scan_hold<number>.
set hold_pattern {^(scan_)?hold[0-9]+$}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach abstract [split [expr {[info exists ::env(SHARES_LEFS)] ? $::env(SHARES_LEFS) : ""}]] {
  if {$abstract ne ""} {
    read_lef $abstract
  }
}
read_def $::env(SHARES_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL: $::env(SHARES_DEF) holds no design $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# CORE AREA
# The top's core is its L-shaped die, so the area comes from the outline's polygon wherever that is
# smaller than the core's bounding box.
set core [$block getCoreArea]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
set twice 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
}
set outline_area [expr {abs($twice) / 2 / $dbu / $dbu}]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$outline_area < $die_area - 1e-6} {
  if {[$core dx] != [$die dx] || [$core dy] != [$die dy]} {
    puts "FAIL: the core of $level is not its L-shaped die, so its area is not known"
    exit 1
  }
  set core_area $outline_area
  set shape "L-shaped"
} else {
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set shape "rectangular"
}

# CELLS
set cells 0
set taps 0
set macros 0
set slvt 0
set holds 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp $hold_pattern [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {$cells == 0} {
  puts "FAIL: $level has no cells"
  exit 1
}

# SHARES
set failures 0
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set hold_share [expr {100 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

puts "level $level from $::env(SHARES_DEF)"
puts [format "cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), %s core %.1f um2" \
  $cells $cell_area $taps $tap_area $macros $macro_area $shape $core_area]
if {[dict exists $planned_utilization $level]} {
  puts [format "utilization %.1f%%, planned %d%%" $utilization [dict get $planned_utilization $level]]
} else {
  puts [format "utilization %.1f%%, no planned figure" $utilization]
}

set line [format "hold buffers %d, %.2f um2, %.1f%% of cell area, limit under %.0f%%" $holds $hold_area $hold_share $hold_limit]
if {$hold_share < $hold_limit} {
  puts "pass: $line"
} else {
  puts "FAIL: $line"
  incr failures
}

set line [format "slvt cells %d of %d, %.1f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_limit]
if {$slvt_share <= $slvt_limit} {
  puts "pass: $line"
} else {
  puts "FAIL: $line"
  incr failures
}

exit [expr {$failures > 0}]
