# The 943 ps release's limits, unchanged for the mend of the parking order (eco3, an ECO on the second base)
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_256x32 = 2.0 }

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

# Outline at RTL freeze: 6,600 um2 of cells, taps and macros at 52% to 54% utilization.
[[goal]]
figure = "die_area_um2"
min = 12220
max = 12700
