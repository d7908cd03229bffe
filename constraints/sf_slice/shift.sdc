# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# rst_n asserts the reset synchronizer asynchronously and is released on clk by its two stages, so it is
# no clocked input. Its wire to the synchronizer is bounded to 40% of the period instead, and it has no
# hold check because assertion may come at any time.
set_max_delay [expr {0.40 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
