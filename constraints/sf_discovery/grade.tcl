# GRADE: THE 943 PS RELEASE
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 943

# CLOCK LATENCY (ps)
# tap: from the slice's clk pin to this partition's clk port, as the slice's trunk aims it. The FF figure
# scales the SS one by this partition's own tree, which uses the same buffers. tree: the own tree from
# the clk port to the flops (their mean), measured on the routed partition.
set tap_latency_ss 260
set tap_latency_ff 147
set tree_latency_ss 239
set tree_latency_ff 141

# PORT BUDGETS (ps outside the pin, from the mean clock arrival)
# The outside gets 60% of the period at every pin (566 ps) and the inside the remaining 377 ps, for
# inputs and outputs alike. From the slice's steer or merge register that leaves about 510 ps of wire
# after clock to output. Between two partitions (mt_* to the banks) it leaves 943 - 2 x 377 = 189 ps for
# the slice's wire.
set grade_budget [dict create]
foreach class {steer_match match notice requeue_out requeue_in credit snoop_out snoop_in register_in
               register_out test_in test_out} {
  dict set grade_budget $class [expr {0.60 * $grade_period}]
}
