source [file join [file dirname [info script]] load_corner.tcl]

set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The data pins of the registers whose names match ENDPOINT_REGEXP.
set pins {}
foreach cell [get_cells *] {
  if {[regexp $::env(ENDPOINT_REGEXP) [get_full_name $cell]]} {
    lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
  }
}
if {[llength $pins] == 0} {
  puts "FAIL: no register matches $::env(ENDPOINT_REGEXP)"
  exit 1
}

# WORST PATHS
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach pin $pins {
  set path [find_timing_paths -to $pin -path_delay $check]
  set slack [expr {[get_property $path slack]}]
  puts [format "endpoint %s %s slack %.1f ps from %s" [get_full_name $pin] $check $slack \
    [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay $check -to $pins -digits 1
