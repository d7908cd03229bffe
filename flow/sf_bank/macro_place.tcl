# SRAMS
# The four SRAMs stand upright along the top edge, away from the pins. Their pins are all on the left
# edge (M4), so each pair faces a shared channel: the tag pair in the left channel and presence with
# meta in the right one. Both channels open onto the logic below the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tags {}
set others {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match -nocase *tag* [$inst getName]]} {
    lappend tags $inst
  } else {
    lappend others $inst
  }
}
# presence (256x128) before meta (256x32)
set others [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $others]
if {[llength $tags] != 2 || [llength $others] != 2} {
  utl::error FLW 900 "sf_bank needs two tag SRAMs and two others, found [llength $tags] and [llength $others]"
}
lassign $tags tag0 tag1
lassign $others presence meta

set sram_width 0
foreach inst [concat $tags $others] {
  incr sram_width [[$inst getMaster] getWidth]
}
set channel [expr {(([$core dx] - $sram_width) / 2 / 54) * 54}]

# Left to right: tag0 (pins right), channel, tag1 (pins left), presence (pins right), channel, meta (pins left)
set x [$core xMin]
foreach {inst orient} [list $tag0 MY $tag1 R0 $presence MY $meta R0] {
  set master [$inst getMaster]
  set y [expr {[$core yMax] - [$master getHeight]}]
  if {$inst eq $meta} {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  # place_macro puts the pins on their layer's tracks, where setLocation would leave them between.
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] placed_x placed_y
  puts "Macro [$inst getName] ([$master getName]) at [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $orient"
  set x [expr {$x + [$master getWidth]}]
  if {$inst eq $tag0 || $inst eq $presence} {
    set x [expr {$x + $channel}]
  }
}

# HOLD BUFFER ROOM
# A soft blockage keeps global placement out of a strip beside each pin edge. Repair and legalization may
# still use it, so hold buffers on the SRAM inputs land within a few um of their pins.
set strip [expr {int(6.0 * $dbu)}]
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [list $tag0 $tag1 $presence $meta] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
