# AREA OF THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# PLANNED GROWTH
# Scan flops are counted exactly, and the clock tree, repair and hold buffers are taken to add 12%, so
# that the routed block lands near the target.
set core_area [expr {($cell_area + $scan_growth) * 1.12 / $::env(CORE_UTILIZATION_TARGET)}]

# SIZE
set site_width 0.054
set row_height 0.270
set side [expr {sqrt($core_area)}]
set width [expr {ceil($side / ($site_width * 10)) * $site_width * 10}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# FIXED OUTLINE
# A grade that keeps the release's outline names it (FLOORPLAN_OUTLINE: width and height in um), in place
# of the size planned above.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  lassign $::env(FLOORPLAN_OUTLINE) width height
}

puts [format "Floorplan: cells %.1f um2, scan growth %.1f" $cell_area $scan_growth]
puts [format "Floorplan: core %.3f x %.3f um for %.0f%% utilization" $width $height \
  [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
