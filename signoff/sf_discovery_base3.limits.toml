# The 943 ps release's limits, unchanged for the mend of the parking order (base3, a new layout)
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
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 3,225 um2 of cells and taps at 58% to 60% utilization.
[[goal]]
figure = "die_area_um2"
min = 5375
max = 5565
