# Usage: LEVEL=sf_bank DEF=build/sf_bank/placed.def openroad -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# FLOW SETTINGS
proc setting {name} {
  global level
  set file [open flow/$level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    error "$name is not set in flow/$level/config.mk"
  }
  string trim $value
}
set file [open signoff/$level.limits.toml]
set limits [read $file]
regexp {top_layer = "(M\d)"} $limits -> limit_layer
regexp {top_supply_layer = "(M\d)"} $limits -> supply_layer
close $file

set targets {
  sf_bank {utilization 0.53 pin_edge bottom pin_layer M5 chains 4 macros 4}
  sf_discovery {utilization 0.58 pin_edge top pin_layer M5 chains 8 macros 0}
}
set target [dict get $targets $level]

check {[setting MAX_ROUTING_LAYER] eq $limit_layer} "routing stops at $limit_layer ([setting MAX_ROUTING_LAYER])"
check {[setting CORE_UTILIZATION_TARGET] == [dict get $target utilization]} "utilization target [setting CORE_UTILIZATION_TARGET]"
check {[setting SCAN_CHAINS] == [dict get $target chains]} "[setting SCAN_CHAINS] scan chains"
check {[setting SCAN_CHAIN_LENGTH] <= 600} "chains of at most [setting SCAN_CHAIN_LENGTH] flops"

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILL|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check {$utilization <= [dict get $target utilization] + 0.02} [format "utilization %.1f%% at placement" [expr {100 * $utilization}]]

# Pins
set edge [dict get $target pin_edge]
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set on_edge [expr {$edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$on_edge || [$layer getName] ne [dict get $target pin_layer]} {
      lappend wrong [$bterm getName]
    }
  }
}
check {[llength $wrong] == 0} "every pin on the $edge edge on [dict get $target pin_layer] ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
check {$supply_layer in $supply_layers} "supply pins on $supply_layer (layers [lsort -unique $supply_layers])"
set clk [lindex [[$block findBTerm clk] getBPins] 0]
set offset [expr {abs(([[$clk getBBox] xMin] + [[$clk getBBox] xMax]) / 2 - [$die xCenter]) / double($dbu)}]
check {$offset < 2.0} [format "clk %.2f um from the middle of its edge" $offset]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == [dict get $target macros]} "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check {[$box yMax] == [$core yMax]} "[$inst getName] flush with the top edge"
  check {$orient in {R0 MY}} "[$inst getName] upright ($orient), so M5 straps cross its M4 supply bars"
  # The pin edge is the left edge in R0 and the right edge in MY, and must face open core.
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  check {$pin_x != [$core xMin] && $pin_x != [$core xMax]} "[$inst getName] pin edge faces the logic"
  # Keep-out: no standard cell closer than the halo
  set halo [expr {int([setting MACRO_ROWS_HALO_X] * $dbu) - 1}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [string match TAPCELL* [[$other getMaster] getName]]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check {$intruders == 0} "[$inst getName] halo clear ($intruders cells inside)"
}

# Scan chains, through the buffers and inverters that repair put on them
proc next_on_chain {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_on_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
proc reaches_port {net name {depth 0}} {
  if {$name in [lmap bterm [$net getBTerms] {$bterm getName}]} { return 1 }
  if {$depth > 8} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && $length <= 100000} {
    set flop [next_on_chain $net]
    if {$flop eq ""} break
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  check {$length > 0 && $length <= 600 && $ends_at_port} "scan chain $chain: $length flops, ends at scan_out\[$chain\]: $ends_at_port"
}

puts "check_floorplan $level: $failures failures"
if {$failures} { exit 1 }
