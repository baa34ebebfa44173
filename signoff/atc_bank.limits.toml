# Bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# The specification's 3% per rail is shared: 0.5% in the bank, 2.5% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: about 53% utilization at about 1.6:1
[[goal]]
figure = "die_area_um2"
min = 15400
max = 16300
