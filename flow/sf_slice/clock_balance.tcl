set block [ord::get_db_block]
set tolerance $::env(CLOCK_PAD_TOLERANCE_PS)
set pad_masters [lmap name $::env(CLOCK_PAD_BUFFERS) { [ord::get_db] findMaster $name }]
set trim_masters [lmap name $::env(CLOCK_TRIM_BUFFERS) { [ord::get_db] findMaster $name }]

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival { pins } {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc latest_group { groups } {
  return [tcl::mathfunc::max {*}[lmap {gate pins} $groups { mean_arrival $pins }]]
}

# The flop clock pins below a clock net, through the buffers that the tree builder added.
proc clock_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      lappend pins {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The tap latency that a partition's own constraints assume at SS.
proc assumed_tap { level } {
  set file [open [file join $::env(CONSTRAINTS_DIR) $level func.sdc]]
  set text [read $file]
  close $file
  if { ![regexp {set\s+tap_latency_ss\s+([0-9.]+)} $text - value] } {
    error "clock balance: $level states no tap_latency_ss"
  }
  return $value
}

# Pads go in front of the branch's first buffer one at a time. Each takes the master that lands closest to
# the target, and the last is dropped again if it leaves the branch further off than before.
proc pad_branch { first input_pin measure target tolerance masters } {
  set block [ord::get_db_block]
  set count 0
  while { [set error [expr { $target - [eval $measure] }]] > $tolerance } {
    set input [[$first findITerm $input_pin] getNet]
    set net [odb::dbNet_create $block [$first getName]_pad${count}_net]
    $net setSigType CLOCK
    set pad [odb::dbInst_create $block [lindex $masters 0] [$first getName]_pad$count]
    $pad setLocation {*}[$first getLocation]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    [$first findITerm $input_pin] disconnect
    [$first findITerm $input_pin] connect $net

    set best ""
    foreach master $masters {
      $pad swapMaster $master
      estimate_parasitics -placement
      set left [expr { $target - [eval $measure] }]
      if { $best == "" || abs($left) < abs([lindex $best 1]) } {
        set best [list $master $left]
      }
    }
    if { abs([lindex $best 1]) >= $error } {
      [$first findITerm $input_pin] disconnect
      [$first findITerm $input_pin] connect $input
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [lindex $best 0]
    estimate_parasitics -placement
    set first $pad
    set input_pin A
    incr count
  }
  return $count
}

# The remainder, below one pad's delay, is trimmed by the size of the branch's last buffer.
proc trim_branch { last measure target masters } {
  set best ""
  foreach master $masters {
    $last swapMaster $master
    estimate_parasitics -placement
    set left [expr { $target - [eval $measure] }]
    if { $best == "" || abs($left) < abs([lindex $best 1]) } {
      set best [list $master $left]
    }
  }
  $last swapMaster [lindex $best 0]
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aims $::env(CLOCK_TAP_AIMS)
set offsets $::env(CLOCK_ROUTE_OFFSETS)

# PARTITION TAPS
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set pin [$inst getName]/clk
  set aim [dict get $aims $name]
  if { abs($aim - [assumed_tap [[$inst getMaster] getName]]) > 8 } {
    error "clock balance: $name aimed at $aim ps, more than 8 ps off its partition's assumption"
  }
  set target [expr { $aim - [dict get $offsets $name] }]
  set before [arrival $pin]
  set pads [pad_branch [$block findInst clock_${name}_buffer0] A [list arrival $pin] $target $tolerance $pad_masters]
  set last [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  trim_branch $last [list arrival $pin] $target $trim_masters
  puts [format "clock balance: %-18s tap %6.1f ps, %6.1f before %d pads, target %s" [$inst getName] [arrival $pin] \
    $before $pads $target]
}

# TOP FLOPS
# The free-running flops are padded at their tap. The gates' tap is padded until the latest gated group
# lands on the target, and every earlier gate then gets pads of its own in front of its clock pin.
set top_target [expr { $::env(CLOCK_TOP_PS) - [dict get $offsets top] }]
set free_pins [clock_sinks [$block findNet clock_top]]
set before [mean_arrival $free_pins]
set pads [pad_branch [$block findInst clock_top_buffer] A [list mean_arrival $free_pins] $top_target $tolerance $pad_masters]
trim_branch [$block findInst clock_top_buffer] [list mean_arrival $free_pins] $top_target $trim_masters
puts [format "clock balance: free flops mean %6.1f ps, %6.1f before %d pads, target %s" \
  [mean_arrival $free_pins] $before $pads $top_target]

set groups {}
foreach gate [$block getInsts] {
  if { [string match ICG* [[$gate getMaster] getName]] } {
    lappend groups $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
  }
}
set latest [list latest_group $groups]
set pads [pad_branch [$block findInst clock_gates_buffer] A $latest $top_target $tolerance $pad_masters]
puts [format "clock balance: latest gated group %6.1f ps after %d pads" [eval $latest] $pads]
foreach {gate pins} $groups {
  set before [mean_arrival $pins]
  set pads [pad_branch $gate CLK [list mean_arrival $pins] $top_target $tolerance $pad_masters]
  puts [format "clock balance: %-30s %3d flops %6.1f ps, %6.1f before %d pads" [$gate getName] [llength $pins] \
    [mean_arrival $pins] $before $pads]
}

detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree stands, so that port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# PORT HOLD
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -min [expr { -$::env(OUTPUT_HOLD_MARGIN_PS) }] [all_outputs]

# The scan inputs reach the top's own chains through a single buffer, and sign-off's extraction read one
# of them 2.7 ps short of hold at FF after a repair that met it, so they get extra margin. Other inputs
# keep the flow's own, since each extra ps there costs a hold buffer on every bit.
set_input_delay {*}$outside -min [expr { -$::env(SCAN_INPUT_HOLD_MARGIN_PS) }] [get_ports scan_in*]

# Where a flow sets INPUT_HOLD_MARGIN_PS (the second base at 833 ps), the slice's data inputs and scan_en
# get that much extra, as the class that extraction reads worse than the estimate at the edge pins.
# Where a flow sets RESET_HOLD_MARGIN_PS (the second base), rst_n gets that minimum input delay too. It has
# none here, as an asynchronous reset, but in shift it reaches the partitions' reset flops through the
# test-mode bypass, a hold path that repair would not see otherwise.
if { [info exists ::env(RESET_HOLD_MARGIN_PS)] } {
  set_input_delay {*}$outside -min [expr { -$::env(RESET_HOLD_MARGIN_PS) }] [get_ports rst_n]
}
if { [info exists ::env(INPUT_HOLD_MARGIN_PS)] } {
  set_input_delay {*}$outside -min [expr { -$::env(INPUT_HOLD_MARGIN_PS) }] [get_ports {req_valid req_data*
    snoop_ready snoop_rsp_valid snoop_rsp_data* reg_req reg_write reg_addr* reg_wdata* scan_en}]
}

source [file join [file dirname [info script]] .. common repair_args.tcl]
repair_timing_helper
detailed_placement
