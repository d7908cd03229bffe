# Inner corner of the L, in database units, from the die outline.
proc notch_corner { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
      return [list $x $y]
    }
  }
  error "notch_corner: the die is not L-shaped"
}
