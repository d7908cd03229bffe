# PIN EDGE KEEP-OUT (second base)
# Placement blockages over the top row, under the pin edge, so that the clock root's pad buffers and the
# port buffers stand one row further in, on rails that the grid's straps reach. The row's end caps and tap
# cells are placed by then and stay; the blockages fill the gaps between them, since a fixed cell under a
# blockage fails the placement check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set x [$row_box xMin]
set gaps 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span x0 x1
  if {$x0 > $x} {
    odb::dbBlockage_create $block $x [$row_box yMin] $x0 [$row_box yMax]
    incr gaps
  }
  set x [expr {max($x, $x1)}]
}
if {$x < [$row_box xMax]} {
  odb::dbBlockage_create $block $x [$row_box yMin] [$row_box xMax] [$row_box yMax]
  incr gaps
}
puts [format "pin edge keep-out: %d blockages over the top row, %.3f to %.3f um, around %d fixed cells" $gaps \
  [expr {double([$row_box yMin]) / $dbu}] [expr {double([$row_box yMax]) / $dbu}] [llength $fixed]]
