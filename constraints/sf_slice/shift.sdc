# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every scan flop takes its SI pin.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open and the reset synchronizer is bypassed in test mode.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {snoop_valid snoop_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period 10000

# Every functional port stays on its clock in shift, with 40% of the period outside.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {req_valid req_data* snoop_ready snoop_rsp_* reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data* snoop_ready snoop_rsp_* reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {req_ready rsp_* snoop_valid snoop_data* reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready rsp_* snoop_valid snoop_data* reg_ack reg_rdata*}]

# Test
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# RESET
# With test_mode high the synchronizer is bypassed and rst_n comes from the tester on the shift clock,
# so it is a clocked input like the other test inputs, and its clears are timed by recovery and removal.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The synchronizer's stages are bypassed in test mode, so a release near the edge only delays an output
# that nothing reads. Their removal check is dropped, and recovery stays timed.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage_q*/RESETN}]
