# Hypothesis lane partition, wide derivative (outline about 2:1): the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[timing]

# Core clock, 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# One point of the 3% per-rail total, which the levels share with the top's two
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5
