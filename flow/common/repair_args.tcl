# The global route stage calls the flow's timing repair without arguments, so the arguments that the make
# include gives in REPAIR_TIMING_ARGS are added to every call here.
if { [info commands ::repair_timing_helper_stock] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper { args } {
    set extra [expr { [info exists ::env(REPAIR_TIMING_ARGS)] ? $::env(REPAIR_TIMING_ARGS) : "" }]
    ::repair_timing_helper_stock {*}$args {*}$extra
  }
}
