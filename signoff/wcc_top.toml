# Top-level sign-off
include = "signoff/wcc_top.limits.toml"
design = "designs/wcc_top.json"

# work folders of the top and the bank, and the bank views folder, for a run on other builds than the default
[vars]
work = "build/wcc_top"
bank = "build/wcc_bank"
views = "build/views"

[files]
synth = "$work/results/asap7/wcc_top/base/1_2_yosys.v"
odb = "$work/results/asap7/wcc_top/base/6_final.odb"
gds = "$work/results/asap7/wcc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/wcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wcc_top_shift.sdc"]

# top SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram/fakeram7_64x256.v"]

# bank SRAMs, inside the hardened partition
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram/fakeram_256x64.v"]

# hardened bank partition
[[macro]]
name = "wcc_bank"
lef = "$views/wcc_bank.lef"
gds = "$bank/results/asap7/wcc_bank/base/6_final.gds"
lib = { slow = "$views/wcc_bank_SS.lib", typical = "$views/wcc_bank_TT.lib", fast = "$views/wcc_bank_FF.lib" }

# power-fail sensor, a black box
[[macro]]
name = "power_fail_sensor"
lef = "macros/power_fail_sensor/power_fail_sensor.lef"
lib = { slow = "macros/power_fail_sensor/power_fail_sensor_SS.lib", typical = "macros/power_fail_sensor/power_fail_sensor_TT.lib", fast = "macros/power_fail_sensor/power_fail_sensor_FF.lib" }
model = ["macros/power_fail_sensor/power_fail_sensor.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan and placement"
