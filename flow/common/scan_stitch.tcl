# CHAINS BY LOCATION
# The scan flops are cut into SCAN_CHAINS vertical strips of equal count. Each chain starts at the pin
# edge, runs away from it through the left half of its strip and comes back through the right half, so
# that both of its ends lie near the pins.
# The sort needs placed flops. It runs after the flow's first global placement, which the flow skips when
# every pin was placed with the floorplan (release 1.1's and the second base's partitions); then every
# flop stands at one point, the sort keeps the database's order, and each chain runs through whole
# registers one after another (run 26, section Scan chains' order). Left so, to keep those layouts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LENGTH)
set from_top [expr {$::env(SCAN_PIN_EDGE) eq "top"}]

proc center {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# A net that drives nothing any more loses its driver, back through buffers to the tie cell.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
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
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [center $inst x] [center $inst y] $inst]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $limit} {
  utl::error FLW 903 "Scan: $count flops need chains of $length, over the limit of $limit"
}

set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set outward [lsort -integer -index 1 -increasing [lrange $strip 0 [expr {$half - 1}]]]
  set inward [lsort -integer -index 1 -decreasing [lrange $strip $half end]]
  if {$from_top} {
    set outward [lreverse $outward]
    set inward [lreverse $inward]
  }
  set order [lmap flop [concat $outward $inward] {lindex $flop 2}]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The port leaves its tie and takes the last flop instead.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  remove_unloaded $tied
  $port connect $previous
  utl::info FLW 904 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
