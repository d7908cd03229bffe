# GRADE: 1.2 GHZ
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 833

# CLOCK LATENCY (ps)
# As in the release's file (grade.tcl): tap from the slice's clk pin to this partition's clk port, tree
# from the clk port to the flops (their mean), sram from the slice's clk pin to the SRAM clock pins. The
# tree and SRAM figures are measured on the bank routed at this grade (run 17).
set tap_latency_ss 260
set tap_latency_ff 148
set tree_latency_ss 240
set tree_latency_ff 141
set sram_latency_ss 495
set sram_latency_ff 294

# PORT BUDGETS (ps outside the pin, from the mean clock arrival)
# Derived for 833 ps from the slice's wire and each side's logic, as placed at this grade (plan, section
# Port budgets of the 1.2 GHz grade). Where the slice's side holds logic (the steer register's fan-out to
# the lookup pins, the register port's address, the merge of results and answers), the outside gets
# what it needs with 5% of the period in hand; the inside keeps at least its own worst path with the
# same. Results and answers leave a register through an inverter and a buffer: 126 ps from the clock pin
# of the latest flop, which arrives 38 ps after the earliest with 5% OCV on the tree, and 28 ps of
# uncertainty on top (run 17). Their outside stands between that and the slice's merge (601 ps placed).
# Test ports keep the 60% split.
set grade_budget [dict create \
  lookup 540 \
  match 560 \
  result 620 \
  register_in 510 \
  register_out 620 \
  test_in [expr {0.60 * $grade_period}] \
  test_out [expr {0.60 * $grade_period}]]
