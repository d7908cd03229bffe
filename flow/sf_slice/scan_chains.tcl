# TOP CHAINS
# The top's own flops form chains SCAN_FIRST_CHAIN and up, after the partitions' chains, which pass
# through their instances untouched. Flops are cut into vertical strips of equal count, and each chain
# runs up the left half of its strip and back down the right half, so both ends lie near the scan pins
# on the bottom edge.
# The sort needs placed flops. The flow skips the global placement that this hook follows, since the
# top's pins are placed with the floorplan, so every flop stands at one point and the chains keep the
# database's order (run 26, section Scan chains' order). Left so, to keep the releases' layouts.
set block [ord::get_db_block]
set first $::env(SCAN_FIRST_CHAIN)
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LENGTH)

proc center { inst axis } {
  set box [$inst getBBox]
  if { $axis eq "x" } {
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# A net left without loads goes, with its driver where that is a tie or a buffer, back to the tie.
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if { $driver ne "" } {
    if { ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
      return
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops [list [center $inst x] [center $inst y] $inst]
  }
}
set count [llength $flops]
set length [expr { ($count + $chains - 1) / $chains }]
if { $count == 0 || $length > $limit } {
  utl::error FLW 911 "Scan: $count top flops give chains of $length, against a limit of $limit"
}

set flops [lsort -integer -index 0 $flops]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port_index [expr { $first + $chain }]
  set strip [lrange $flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set upward [lsort -integer -index 1 -increasing [lrange $strip 0 [expr { $half - 1 }]]]
  set downward [lsort -integer -index 1 -decreasing [lrange $strip $half end]]
  set order [lmap flop [concat $upward $downward] { lindex $flop 2 }]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${port_index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties the top's scan outputs low. Each port leaves its tie for the chain's last flop.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set tied [$port getNet]
  $port disconnect
  remove_unloaded $tied
  $port connect $previous
  utl::info FLW 912 "Scan chain $port_index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
