set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc buffer_pin {buffer direction} {
  foreach iterm [$buffer getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
}

proc new_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The middle of the pins' spread at SS, from the clk port. Each pin counts with the mean of its early and
# late rising arrival.
proc middle_latency {pins} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend values [expr {($early + $late) / 2.0}]
  }
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# A tap stands right beside the tree buffer whose output net it joins.
proc move_tap {tap tree_buffer} {
  lassign [$tree_buffer getLocation] x y
  $tap setLocation [expr {$x + [[$tree_buffer getMaster] getWidth]}] $y
  [buffer_pin $tap input] connect [[buffer_pin $tree_buffer output] getNet]
}

# BUFFERS OF THE REGISTER TREE
# The tree buffers that reach the clk port through buffers only, never through a clock gate.
set tree_buffers {}
set nets [list [$clock_port getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree_buffers $inst
    set output [[buffer_pin $inst output] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}

set_clock_latency -source 0 [all_clocks]
# Spare flops (spare_*) have their clock pins tied and are no sinks.
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "name == CLK"]
estimate_parasitics -placement
set flop_latency [middle_latency $flop_clocks]

# SRAM CLOCK BRANCHES
# The tree stands among the flops, about 100 um from the SRAM clock pins. Each SRAM gets a branch of two
# buffers of the tree's kind: a driver beside its clock pin and a tap beside a tree buffer, whose output
# net it joins. The tap keeps the long wire off the tree's own nets, whose slew it would spoil.
set branches {}
if {[info exists ::sram_clock_pins]} {
  foreach pin $::sram_clock_pins {
    set sram [$pin getInst]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]

    # The 16 tree buffers nearest the pin, of every level, are the places a tap may take, or as many as
    # SRAM_TAP_CANDIDATES names.
    set ranked {}
    foreach tree_buffer $tree_buffers {
      lassign [$tree_buffer getLocation] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $tree_buffer]
    }
    if {[llength $ranked] == 0} {
      utl::error FLW 911 "Clock: no tree buffer found for [$sram getName]"
    }
    set choices [expr {[info exists ::env(SRAM_TAP_CANDIDATES)] ? $::env(SRAM_TAP_CANDIDATES) : 16}]
    set candidates [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$choices - 1}]] {lindex $entry 1}]

    set name "clock_sram_[string map {. _} [$sram getName]]"
    set box [$sram getBBox]
    set gap [expr {int(2.0 * $dbu)}]
    if {$pin_x > [$box xCenter]} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - [$tree_master getWidth]}]
    }
    # Buffers and nets get names of their own. A cell and a net of one name can't stand in a Verilog
    # netlist, and extraction then leaves the net without parasitics.
    set driver [new_buffer $block $tree_master ${name}_driver $x $pin_y]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [buffer_pin $driver output] connect $net
    $pin connect $net
    set long_net [odb::dbNet_create $block ${name}_branch]
    $long_net setSigType CLOCK
    [buffer_pin $driver input] connect $long_net
    lassign [[lindex $candidates 0] getLocation] x y
    set tap [new_buffer $block $tree_master ${name}_tap $x $y]
    [buffer_pin $tap output] connect $long_net
    move_tap $tap [lindex $candidates 0]
    lappend branches [list $sram $tap $candidates]
  }
}

# The drivers beside the SRAMs find their legal places first, since the soft blockage and the halo there
# can move them by some um. The tap then goes beside the tree buffer that brings the SRAM pin nearest its
# aim. Placement estimates put these long branches 10 to 20 ps later than extraction does, against about
# 6 ps for the tree itself, so the aim lies 5 ps after the middle of the flops' spread and the routed
# SRAM pins land a little ahead of the flops, which their read paths can use.
set sram_aim [expr {$flop_latency + 5.0}]
if {[llength $branches] > 0} {
  detailed_placement
  foreach branch $branches {
    lassign $branch sram tap candidates
    set chosen ""
    set chosen_gap 1e9
    foreach tree_buffer $candidates {
      move_tap $tap $tree_buffer
      estimate_parasitics -placement
      set gap [expr {abs([middle_latency [get_pins [$sram getName]/clk]] - $sram_aim)}]
      if {$gap < $chosen_gap} {
        set chosen_gap $gap
        set chosen $tree_buffer
      }
    }
    move_tap $tap $chosen

    # Sizes of the driver trim what is left, less than one level of the tree.
    foreach iterm [[[buffer_pin $tap output] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set driver [$iterm getInst] }
    }
    set chosen_master [$driver getMaster]
    foreach size {4 6f 8 10 12 12f 16f 20f 24} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
      if {$master eq "NULL"} continue
      $driver swapMaster $master
      estimate_parasitics -placement
      set gap [expr {abs([middle_latency [get_pins [$sram getName]/clk]] - $sram_aim)}]
      if {$gap < $chosen_gap} {
        set chosen_gap $gap
        set chosen_master $master
      }
    }
    $driver swapMaster $chosen_master
    estimate_parasitics -placement
    set arrival [middle_latency [get_pins [$sram getName]/clk]]
    utl::info FLW 912 [format "Clock: %s/clk tapped beside %s, driven by %s, %.1f ps against %.1f for the flops" \
      [$sram getName] [$chosen getName] [$chosen_master getName] $arrival $flop_latency]
  }
  estimate_parasitics -placement
}

# TREE LATENCY
# The plan gives the partition's own tree 240 ps at SS from the clk port. Where the tree is shorter,
# buffers at its root bring the middle of the flops' spread as near that budget as whole buffers allow.
# Each stands one row above the last, so that legalizing moves them little. The aim (CLOCK_TREE_AIM) is
# that budget plus what the placement estimate reads over extraction on the partition's routed tree.
set pad_aim $::env(CLOCK_TREE_AIM)
set latency [middle_latency $flop_clocks]
set port_box [$clock_port getBBox]
set pad_x [expr {double([$port_box xCenter]) / $dbu}]
set pad_y [expr {double([$port_box yCenter]) / $dbu}]
set pads 0
set step 20.0
while {$pad_aim - $latency > $step / 2 && $pads < 16} {
  set pad_location [list $pad_x [expr {$pad_y > 1.0 ? $pad_y - 0.27 * ($pads + 1) : 0.27 * ($pads + 1)}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
    -location $pad_location -buffer_name clock_root_pad -net_name clock_root_pad
  incr pads
  estimate_parasitics -placement
  set padded [middle_latency $flop_clocks]
  set step [expr {$padded - $latency}]
  set latency $padded
}

# One pad is a step of about 15 ps and the flops spread over about as much, so the last pad takes the
# buffer size that lands the middle nearest the budget, once the pads stand in their legal places.
detailed_placement
estimate_parasitics -placement
set latency [middle_latency $flop_clocks]
if {$pads > 0} {
  set last [$block findInst [get_full_name [lindex [get_cells clock_root_pad*] end]]]
  set chosen [$last getMaster]
  set chosen_gap [expr {abs($latency - $pad_aim)}]
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 20f 24} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    if {$master eq "NULL"} continue
    $last swapMaster $master
    estimate_parasitics -placement
    set trial [middle_latency $flop_clocks]
    if {abs($trial - $pad_aim) < $chosen_gap} {
      set chosen $master
      set chosen_gap [expr {abs($trial - $pad_aim)}]
    }
  }
  $last swapMaster $chosen
}
detailed_placement
estimate_parasitics -placement
set latency [middle_latency $flop_clocks]
utl::info FLW 913 [format "Clock: %d root pads, flop latency %.1f ps at SS, middle of the spread" $pads $latency]

# Repair may not resize or move the cells put in by hand.
set hand_placed [get_cells -quiet {clock_root_pad* clock_sram_*}]
if {[llength $hand_placed] > 0} {
  set_dont_touch $hand_placed
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree stands, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
