read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set limit 600
set failures 0

# The scan inputs and chain ends that a net reaches through buffers and inverters. Each entry is the pin or
# port reached, the inverters and buffers passed on the way.
proc reached {net} {
  set found {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverters buffers
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverters $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters $buffers]
      } elseif {[regexp {^(BUF|HB)} $cell] || [regexp {^INV} $cell]} {
        set inverting [regexp {^INV} $cell]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverters + $inverting}] [expr {$buffers + 1 - $inverting}]]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops (spare_*) stand on no chain until an ECO clocks them and stitches them in. An unused one
# has its clock on its cluster's tie net.
proc unused_spare { inst } {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" || [string match spare_c*_tie_lo [$net getName]]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![unused_spare $inst]} {
    incr scan_flops
  }
}

# CHAINS
set traced 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set inverters 0
  set buffers 0
  set end ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [reached $net]
    set flop_steps [lsearch -all -inline -index 0 $next flop]
    set port_steps [lsearch -all -inline -index 0 $next port]
    set ends [lsearch -all -inline -index 1 $port_steps "scan_out\\\[$chain\\\]"]
    if {[llength $flop_steps] == 1} {
      lassign [lindex $flop_steps 0] kind inst step_inverters step_buffers
      if {[dict exists $visited [$inst getName]]} {
        puts "chain $chain: FAIL, loops at [$inst getName]"
        incr failures
        break
      }
      dict set visited [$inst getName] 1
      incr flops
      incr inverters [expr {$step_inverters + 1}]
      incr buffers $step_buffers
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flop_steps] == 0 && [llength $ends] == 1} {
      lassign [lindex $ends 0] kind end step_inverters step_buffers
      incr inverters $step_inverters
      incr buffers $step_buffers
      break
    } else {
      puts "chain $chain: FAIL after $flops flops, [llength $flop_steps] scan inputs and [llength $ends] chain ends reached"
      incr failures
      break
    }
  }
  if {$end ne ""} {
    set polarity [expr {$inverters % 2 ? "inverted" : "straight"}]
    puts [format "chain %d: %d flops, %d buffers, %d inversions (%s), scan_in\[%d\] to %s" \
      $chain $flops $buffers $inverters $polarity $chain $end]
    if {$flops > $limit} {
      puts "chain $chain: FAIL, $flops flops over the limit of $limit"
      incr failures
    }
  }
  incr traced $flops
  incr chain
}

puts "chains $chain, flops on chains $traced of $scan_flops scan flops"
if {$traced != $scan_flops} {
  incr failures
}
if {$failures > 0} {
  puts "chains FAIL"
  exit 1
}
puts "chains PASS"
