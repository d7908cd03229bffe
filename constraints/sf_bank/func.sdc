# CLOCK
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CLOCK LATENCY
# The slice's tree brings the clock to the clk port tap_latency after the slice's clk pin. The FF figure
# scales the SS one by this partition's own tree, which uses the same buffers. tree_latency is the own
# tree from the clk port to the flops (their mean), and sram_latency runs from the slice's clk pin to the
# SRAM clock pins (tap and own tree), both measured on the routed partition.
set tap_latency_ss 260
set tap_latency_ff 148
set tree_latency_ss 246
set tree_latency_ff 144
set sram_latency_ss 500
set sram_latency_ff 297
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
# slice's wire between. The outside gets 60% of the period at this partition's pin (566 ps) and the inside
# the remaining 377 ps, for inputs and outputs alike. From the slice's steer or merge register that leaves
# about 510 ps of wire after clock to output. Between two partitions (mt_* from sf_discovery) it leaves
# 943 - 2 x 377 = 189 ps for the slice's wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.60 * 943}]
set output_budget [expr {0.60 * 943}]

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
