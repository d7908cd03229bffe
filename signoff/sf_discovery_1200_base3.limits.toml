# The 1.2 GHz grade's limits, unchanged for the mend of the parking order (base3, a new layout)
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of the 943 ps discovery partition, kept
[[goal]]
figure = "die_area_um2"
min = 5375
max = 5565
