# The 1.2 GHz grade's limits, unchanged for the mend of the parking order (eco3, an ECO on the second base)
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power of the 943 ps bank, scaled with the clock
macro_mw = { fakeram_256x128 = 6.8, fakeram7_256x32 = 2.3 }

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

# Outline of the 943 ps bank, kept
[[goal]]
figure = "die_area_um2"
min = 12220
max = 12700
