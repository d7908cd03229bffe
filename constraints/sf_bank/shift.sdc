# GRADE
# The measured clock latencies come from the grade's parameter file, read just before this one:
# grade.tcl for the 943 ps release, grade_1200.tcl for the 1.2 GHz grade. Shift runs at 10 ns in both.
if {![info exists grade_period]} {
  error "read the grade's parameter file (grade.tcl or grade_1200.tcl) before this one"
}

# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CLOCK LATENCY
# The slice's tree brings the clock to the clk port tap_latency after the slice's clk pin, as in
# functional mode. The grade's file states it at SS and FF.
set tap_latency $tap_latency_ss
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) in {FF BC}} {
  set tap_latency $tap_latency_ff
}
set_clock_latency -source $tap_latency [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Scan shift: every scan flop takes its SI pin.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open in test mode, so that every flop shifts.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The functional split holds in shift too: 60% of the 10 ns period outside the pin, 40% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.60 * 10000}]
set output_budget [expr {0.60 * 10000}]

# Lookup from the steer register
set_input_delay {*}$outside -max $input_budget [get_ports {lk_*}]
set_input_delay {*}$outside -min 0 [get_ports {lk_*}]

# Match from sf_discovery
set_input_delay {*}$outside -max $input_budget [get_ports {mt_*}]
set_input_delay {*}$outside -min 0 [get_ports {mt_*}]

# Result and notice to the merge register
set_output_delay {*}$outside -max $output_budget [get_ports {rs_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {rs_* init_done}]

# Register fabric
set_input_delay {*}$outside -max $input_budget [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_output_delay {*}$outside -max $output_budget [get_ports {rg_ack rg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {rg_ack rg_rdata*}]

# Reset, bank number and test
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n bank_id* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bank_id* scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
