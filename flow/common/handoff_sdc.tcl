# LIBRARIES OF ONE CORNER
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
if {$level eq "sf_slice"} {
  foreach partition {sf_bank sf_discovery} {
    read_liberty -corner $corner $::env(HANDOFF_PARTITION_VIEWS)/${partition}_$corner.lib
  }
} else {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The project's constraints place the port budgets at the register nearest the mean clock arrival,
# which the sign-off installation's procedures find on the propagated clock. Read here on the routed
# tree, the budgets come out as plain -reference_pin delays that need no such procedure. A session
# that reads a written hand-off SDC back must time the level exactly as the source did.
if {[info exists ::env(HANDOFF_SDC_READ)]} {
  read_sdc $::env(HANDOFF_SDC_READ)
} else {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $process
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_SOURCE)
  set_propagated_clock [all_clocks]
}
puts [format "slack setup %s %s %.2f ps" $mode $corner [worst_slack -max]]
puts [format "slack hold %s %s %.2f ps" $mode $corner [worst_slack -min]]

# Every endpoint's slack counts, so that a constraint lost off the worst path shows as well.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach side {max min} {
  set sum 0.0
  set timed 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set sum [expr {$sum + $slack}]
      incr timed
    }
  }
  puts [format "endpoints %s %s %s %d timed, slack sum %.1f ps" $side $mode $corner $timed $sum]
}
if {[info exists ::env(HANDOFF_SDC_READ)]} {
  exit
}

# HAND-OFF SDC
set output $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $output.written

# The latency figures that the partitions assume, and the timer's own settings, are Tcl variables and
# not constraints, so write_sdc drops them. They are carried over from the source as written.
set file [open $::env(HANDOFF_SDC_SOURCE)]
set carried [lsearch -all -inline -regexp [split [read $file] \n] {^set ((tap|tree|sram)_latency_(ss|ff)|sta_\w+) }]
close $file
set file [open $output.written]
set written [read $file]
close $file
set file [open $output w]
puts $file "# $level $mode constraints at $process, written on the routed database by flow/common/handoff_sdc.tcl"
foreach line $carried {
  puts $file $line
}
puts -nonewline $file $written
close $file
file delete $output.written
