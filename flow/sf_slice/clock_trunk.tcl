source [file join [file dirname [info script]] notch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_corner] corner_x corner_y
set channel [expr { round($::env(NOTCH_CHANNEL_UM) * $dbu) }]
set trunk_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set spacing [expr { round($::env(CLOCK_TRUNK_SPACING_UM) * $dbu) }]

proc add_buffer { name master x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# SINKS
set clock [[$block findBTerm clk] getNet]
set taps {}
set top_sinks {}
foreach iterm [$clock getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend taps $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if { [llength $taps] != 5 } {
  error "clock trunk: expected five partition clock pins on clk, found [llength $taps]"
}

# ROOT
# One buffer at the inner corner drives every branch, so the branches share nothing below it.
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
add_buffer clock_root_buffer $trunk_buffer [expr { $corner_x - 3 * $dbu }] [expr { $corner_y - 3 * $dbu }] \
  $clock $root_net

# PARTITION BRANCHES
# Each branch runs from the corner along the notch channel of its arm, and then along the channel in
# front of its partition's pins, with a buffer every CLOCK_TRUNK_SPACING_UM. A pin above the elbow is
# reached up the left arm's channel, one right of it along the bottom arm's.
set lane_x [expr { $corner_x - $channel / 2 }]
set lane_y [expr { $corner_y - $channel / 2 }]
foreach iterm $taps {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - pin_x pin_y
  if { $pin_y >= $corner_y } {
    set waypoints [list $lane_x $lane_y $lane_x $pin_y $pin_x $pin_y]
  } elseif { $pin_x >= $corner_x } {
    set waypoints [list $lane_x $lane_y $pin_x $lane_y $pin_x $pin_y]
  } else {
    set waypoints [list $lane_x $lane_y $lane_x $pin_y $pin_x $pin_y]
  }

  # buffer sites along the path
  set sites {}
  set travelled 0
  foreach {x0 y0 x1 y1} [concat [lrange $waypoints 0 3] [lrange $waypoints 2 5]] {
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    for { set step [expr { $spacing - $travelled % $spacing }] } { $step < $length } { incr step $spacing } {
      set fraction [expr { double($step) / $length }]
      lappend sites [expr { round($x0 + ($x1 - $x0) * $fraction) }] [expr { round($y0 + ($y1 - $y0) * $fraction) }]
    }
    incr travelled $length
  }
  lappend sites $pin_x $pin_y

  $iterm disconnect
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set input $root_net
  set index 0
  foreach {x y} $sites {
    set output [odb::dbNet_create $block clock_${name}_$index]
    $output setSigType CLOCK
    add_buffer clock_${name}_buffer$index $trunk_buffer $x $y $input $output
    set input $output
    incr index
  }
  $iterm connect $input
  puts [format "clock trunk: %-18s %3d buffers over %6.1f um" [$inst getName] $index \
    [expr { $travelled / double($dbu) }]]
}

# TOP BRANCHES
# The top's free-running flops and its clock gates hang on two tap nets beside the corner, so that
# clock_balance.tcl can pad them apart: a gate and its own tree come on top of the flops' tree.
set top_tap [odb::dbNet_create $block clock_top]
$top_tap setSigType CLOCK
add_buffer clock_top_buffer $trunk_buffer [expr { $corner_x - 6 * $dbu }] [expr { $corner_y - 6 * $dbu }] \
  $root_net $top_tap
set gate_tap [odb::dbNet_create $block clock_gates]
$gate_tap setSigType CLOCK
add_buffer clock_gates_buffer $trunk_buffer [expr { $corner_x - 9 * $dbu }] [expr { $corner_y - 6 * $dbu }] \
  $root_net $gate_tap

# Only the top's nets get a tree: both tap nets and each net that a clock gate drives.
set tree_nets [list clock_top clock_gates]
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $iterm connect $gate_tap
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    $iterm connect $top_tap
  }
}
puts "clock trunk: [llength $top_sinks] top sinks, tree on [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST)]
