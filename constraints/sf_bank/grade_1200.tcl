# GRADE: 1.2 GHZ
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 833

# CLOCK LATENCY (ps)
# As in the release's file (grade.tcl): tap from the slice's clk pin to this partition's clk port, tree
# from the clk port to the flops (their mean), sram from the slice's clk pin to the SRAM clock pins.
set tap_latency_ss 260
set tap_latency_ff 148
set tree_latency_ss 246
set tree_latency_ff 144
set sram_latency_ss 500
set sram_latency_ff 297

# PORT BUDGETS (ps outside the pin, from the mean clock arrival)
# Derived for 833 ps from the slice's wire and each side's logic, as placed at this grade (integration
# notes and plan, section Port budgets of the 1.2 GHz grade). Where the slice's side holds logic (the
# steer register's fan-out to the lookup pins, the register port's address and the merge of results and
# answers), the outside gets what it needs with 5% of the period in hand; the inside keeps at least its
# own worst path with the same. The rest keep the 60% split.
set grade_budget [dict create \
  lookup 540 \
  match 560 \
  result 680 \
  register_in 510 \
  register_out 680 \
  test_in [expr {0.60 * $grade_period}] \
  test_out [expr {0.60 * $grade_period}]]
