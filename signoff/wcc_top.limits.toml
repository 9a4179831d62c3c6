# Top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 43,000 cells: the first synthesis with clock gating gave 42,904 against the 16,000
# first estimated; ceiling at twice the planned size
cells = 86000

[limits]
# core rails share 3%: 2% at the top, 1% inside a bank; the sensor rail has 2%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.5, fakeram7_64x256 = 2.5, power_fail_sensor = 1.05 }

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

[[timing.clock]]
name = ["apb_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan ports: a quarter of their clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["media_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["apb_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# host and media ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_max_write_ack_cycles"
max = 12

[[goal]]
figure = "bench_host_accepts_per_cycle"
min = 0.95

# the outline: a strip of 4:1 that holds the four banks in a row, two 12 um channels,
# the top region and the sensor end, 908 x 227 um
[[goal]]
figure = "die_area_um2"
max = 207000
