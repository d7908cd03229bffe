# GRADE
# The period, the port budgets and the measured clock latencies come from the grade's parameter file,
# read just before this one: grade.tcl for the 943 ps release, grade_1200.tcl for the 1.2 GHz grade.
if {![info exists grade_period]} {
  error "read the grade's parameter file (grade.tcl or grade_1200.tcl) before this one"
}

# CLOCK
create_clock -name core_clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CLOCK LATENCY
# The slice's tree brings the clock to the clk port tap_latency after the slice's clk pin. tree_latency is
# the own tree from the clk port to the flops (their mean), and sram_latency runs from the slice's clk pin
# to the SRAM clock pins (tap and own tree). The grade's file states each at SS and FF.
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
# The layout flow leaves scan_en and test_mode free (FLOW_TEST_INPUTS_FREE), so that shift paths get hold
# repair with the functional ones.
if {![info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their functional enables in functional mode.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every boundary signal leaves a register on one side and enters a register on the other, with only the
# slice's wire between. The grade's file gives the time outside this partition's pin for each class of
# port, from the mean clock arrival, and derives it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Lookup from the steer register
set_input_delay {*}$outside -max [dict get $grade_budget lookup] [get_ports {lk_*}]
set_input_delay {*}$outside -min 0 [get_ports {lk_*}]

# Match from sf_discovery
set_input_delay {*}$outside -max [dict get $grade_budget match] [get_ports {mt_*}]
set_input_delay {*}$outside -min 0 [get_ports {mt_*}]

# Result and notice to the merge register
set_output_delay {*}$outside -max [dict get $grade_budget result] [get_ports {rs_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {rs_* init_done}]

# Register fabric
set_input_delay {*}$outside -max [dict get $grade_budget register_in] [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_output_delay {*}$outside -max [dict get $grade_budget register_out] [get_ports {rg_ack rg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {rg_ack rg_rdata*}]

# Reset, bank number and test
set_input_delay {*}$outside -max [dict get $grade_budget test_in] [get_ports {rst_n bank_id* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bank_id* scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max [dict get $grade_budget test_out] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
