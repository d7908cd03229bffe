# The global route stage calls the flow's timing repair without arguments, so the arguments that the make
# include gives in REPAIR_TIMING_ARGS are added to every call here.
if { [info commands ::repair_timing_helper_stock] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper { args } {
    set extra [expr { [info exists ::env(REPAIR_TIMING_ARGS)] ? $::env(REPAIR_TIMING_ARGS) : "" }]
    ::repair_timing_helper_stock {*}$args {*}$extra
    if { [info exists ::env(SCAN_HOLD_MARGIN_PS)] } {
      ::pad_scan_inputs $::env(SCAN_HOLD_MARGIN_PS)
    }
  }
}

# SCAN INPUT HOLD
# Where a flow sets SCAN_HOLD_MARGIN_PS (the second base's top at 833 ps), the stitched scan inputs of the
# level's own flops are held to that margin, above the one that repair keeps everywhere: extraction reads
# these paths, which often join flops behind different clock gates, up to 7.6 ps worse at FF than the
# estimate. Each scan input under the margin gets a delay buffer ahead of it.
proc ::pad_scan_inputs { margin } {
  set padded 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "name == SI"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "INF" && $slack < $margin } {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold -net_name scan_hold
      incr padded
    }
  }
  utl::info FLW 920 "Scan inputs: $padded under $margin ps of hold slack padded"
}
