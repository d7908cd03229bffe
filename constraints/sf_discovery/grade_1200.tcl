# GRADE: 1.2 GHZ
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 833

# CLOCK LATENCY (ps)
# As in the release's file (grade.tcl): tap from the slice's clk pin to this partition's clk port, tree
# from the clk port to the flops (their mean), measured on discovery routed at this grade (run 17).
set tap_latency_ss 260
set tap_latency_ff 147
set tree_latency_ss 239
set tree_latency_ff 140

# PORT BUDGETS (ps outside the pin, from the mean clock arrival)
# Derived for 833 ps from the slice's wire and each side's logic, as placed at this grade (plan, section
# Port budgets of the 1.2 GHz grade). The match result to the banks leaves a register through a buffer
# and crosses the slice to the banks' check registers, so, like the banks' results, its outside stands
# between the two sides' needs (some 150 ps inside with the tree's OCV and the uncertainty, 511 ps
# outside, run 17). snoop_ready and
# the snoop answers come from the slice's ports through an input buffer and one gate (50 ps), so the
# outside is the slice's 415 ps budget, that gate, and what flat timing adds to a port path over the
# partition's own: 5% OCV on both sides of the trunk to the tap (26 ps) and the slice's mean clock
# arrival, 7 ps later than the partition's (run 16, flat). The rest keep the 60% split.
set grade_budget [dict create \
  steer_match [expr {0.60 * $grade_period}] \
  match 620 \
  notice [expr {0.60 * $grade_period}] \
  requeue_out [expr {0.60 * $grade_period}] \
  requeue_in [expr {0.60 * $grade_period}] \
  credit [expr {0.60 * $grade_period}] \
  snoop_out [expr {0.60 * $grade_period}] \
  snoop_in 505 \
  register_in [expr {0.60 * $grade_period}] \
  register_out [expr {0.60 * $grade_period}] \
  test_in [expr {0.60 * $grade_period}] \
  test_out [expr {0.60 * $grade_period}]]
