# AREA OF THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr sram_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# PLANNED GROWTH
# Scan flops are counted exactly. Each SRAM input gets room for five hold buffers, and the clock tree and
# repair are taken to add 12% to the logic, so that the routed block lands near the target.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
set sram_hold_area [expr {5 * $sram_inputs * $hold_buffer_area}]
set logic_area [expr {($cell_area + $scan_growth) * 1.12 + $sram_hold_area}]
set core_area [expr {($logic_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]

# SIZE
# A square, but never lower than the SRAMs' height plus a 24 um strip of logic below them.
set sram_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [expr {max($sram_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set site_width 0.054
set row_height 0.270
set side [expr {sqrt($core_area)}]
set height [expr {max($side, $sram_height + 24.0)}]
# The height is a whole number of 2.16 um, the least common multiple of the row height and the M4 pitch
# (0.048 um), so that the SRAMs flush with the top edge also have their M4 pins on tracks. It is rounded
# to the nearest step, and the width, a whole number of ten sites, then takes up the difference, so that
# the core stays within one ten-site column of the planned area.
set height_step 2.16
set height [expr {max(round($height / $height_step), ceil(($sram_height + 24.0) / $height_step - 1e-9)) * $height_step}]
set width [expr {ceil($core_area / $height / ($site_width * 10)) * $site_width * 10}]

# FIXED OUTLINE
# A grade that keeps the release's outline names it (FLOORPLAN_OUTLINE: width and height in um), in place
# of the size planned above.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  lassign $::env(FLOORPLAN_OUTLINE) width height
}

puts [format "Floorplan: cells %.1f um2, scan growth %.1f, SRAM hold room %.1f, macros %.1f" \
  $cell_area $scan_growth $sram_hold_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um for %.0f%% utilization" $width $height \
  [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
