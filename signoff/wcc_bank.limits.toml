# Bank partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 39,000 cells: the first synthesis gave 38,558 with EVICT_SLOTS at its floor of 4,
# against the 22,000 first estimated; ceiling at twice the planned size
cells = 78000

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

# the outline of the bank as floorplanned, 175.5 x 171.18 um; the requirements' start at 53%
# utilization is held by the floorplan check, not by this goal
[[goal]]
figure = "die_area_um2"
max = 30100
