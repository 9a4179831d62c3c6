# Bank partition sign-off
include = "signoff/wcc_bank.limits.toml"
design = "designs/wcc_bank.json"

[files]
synth = "build/wcc_bank/results/asap7/wcc_bank/base/1_2_yosys.v"
odb = "build/wcc_bank/results/asap7/wcc_bank/base/6_final.odb"
gds = "build/wcc_bank/results/asap7/wcc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/wcc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wcc_bank_shift.sdc"]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# link budgets: both ends of every bank port are flip-flops, so the wire and the top's flop share the far side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan and placement"

# the rest of the design, which the top's bench simulates around the bank
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram/fakeram7_256x32.v"]

[[macro]]
name = "power_fail_sensor"
lef = "macros/power_fail_sensor/power_fail_sensor.lef"
lib = { slow = "macros/power_fail_sensor/power_fail_sensor_SS.lib", typical = "macros/power_fail_sensor/power_fail_sensor_TT.lib", fast = "macros/power_fail_sensor/power_fail_sensor_FF.lib" }
model = ["macros/power_fail_sensor/power_fail_sensor.v"]
