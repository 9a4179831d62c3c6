# Bank partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 22,000 cells; ceiling at twice the estimate
cells = 44000

[limits]
# core rails share 3%: 1% inside the bank, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 2.5, fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
