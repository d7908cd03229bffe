# GRADE
# The period and the port budgets come from the grade's parameter file, read just before this one:
# grade.tcl for the 943 ps release, grade_1200.tcl for the 1.2 GHz grade.
if {![info exists grade_period]} {
  error "read the grade's parameter file (grade.tcl or grade_1200.tcl) before this one"
}

# CLOCK
create_clock -name core_clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The layout flow leaves scan_en free (FLOW_TEST_INPUTS_FREE), so that placement buffers its tree and shift
# paths get hold repair with the functional ones.
if {![info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}
# Clock gates follow their functional enables, and the reset synchronizer is not bypassed. test_mode stays
# held in the flow too: the bypass takes it to the outputs in one gate, a path that only a static pin can
# afford, and repair would spend the top on it.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {snoop_valid snoop_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period $grade_period

# Requests and responses, beside the LLC pipeline
set_input_delay {*}$outside -max [dict get $grade_budget request] [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max [dict get $grade_budget request] [get_ports {req_ready rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready rsp_valid rsp_data*}]

# Snoop messages and answers, to and from the mesh stop
set_input_delay {*}$outside -max [dict get $grade_budget snoop] [get_ports {snoop_ready snoop_rsp_valid snoop_rsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {snoop_ready snoop_rsp_valid snoop_rsp_data*}]
set_output_delay {*}$outside -max [dict get $grade_budget snoop] [get_ports {snoop_valid snoop_data*}]
set_output_delay {*}$outside -min 0 [get_ports {snoop_valid snoop_data*}]

# Register port
set_input_delay {*}$outside -max [dict get $grade_budget register] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max [dict get $grade_budget register] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Test
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
# scan_en changes only in shift, at a tenth of the functional rate. Where the flow times it against the
# functional clock, it gets the whole cycle inside, still far tighter than in shift.sdc, so that its tree
# across the slice is not sized for a budget that it never has to meet.
if {[info exists ::env(FLOW_TEST_INPUTS_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
# scan_in reaches only scan inputs, which scan_en low deselects, and scan_out is read by the tester in
# shift alone. The partitions' timing views keep their shift arcs without that condition, so the long
# feedthroughs to the far banks would otherwise be held to the functional cycle. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RESET
# The timer leaves clear arcs out unless told, and would then not see the assertion path below at all.
set sta_preset_clear_arcs_enabled 1
set reset_clears [get_pins {u_reset_sync.stage_q*/RESETN}]
set reset_stages [get_pins {u_reset_sync.stage_q*/QN}]

# rst_n asserts asynchronously, so it has no input delay. Its wire to the synchronizer's clear pins is
# bounded to 40% of the period, and it has no hold check because assertion may come at any time.
set_max_delay [expr {0.40 * $period}] -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
# Assertion is asynchronous, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

# The clear takes the synchronizer's output low at once, and with it req_ready, reg_ack, rsp_valid,
# snoop_valid and the reset pipeline. That path is bounded to one period from the pin, so the gates
# close by the second edge after assertion, and each output's own budget comes off the period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -through $reset_stages
# Same asynchronous assertion, past the clear.
set_false_path -hold -from [get_ports rst_n] -through $reset_stages
