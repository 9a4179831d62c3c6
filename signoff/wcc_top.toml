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
# The top is laid out with a copy of the bank's LEF that has no M5 obstruction (flow/top.mk); its floorplan
# closes M5 over each bank with a routing blockage instead. That copy is the LEF that the layout was made with.
[[macro]]
name = "wcc_bank"
lef = "$work/wcc_bank_top.lef"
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

# The register map (Interface, Registers) uses write data bits 0, 1 and 4 to 15 only: every other bit of a
# write is ignored, so its input is read by nothing.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register field holds; the register map ignores them on writes"

# Crossings between apb_clk and core_clk, and the asynchronous inputs
# A core-domain register access crosses on a four-phase handshake (Interface, Registers): the APB side raises
# cross_req, the core side acknowledges with cross_ack, and each crosses through a two flip-flop synchronizer.
# The index, write flag and write data are loaded before the request rises and held until the next access;
# the read data is loaded before the acknowledge rises and held until the next request.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cross_req", "u_core_regs.cross_ack", "u_sensor.warn"]
reason = "the handshake's request and acknowledge, and the sensor's asynchronous warning, each into a two flip-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of each domain that it resets; the APB side takes rst_n as data through a two flip-flop synchronizer (u_core_reset_apb), so it sees the core reset start and end only at apb_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cross_index", "u_apb_regs.cross_write", "u_apb_regs.cross_wdata"]
reason = "held while the request is up; the core domain uses them only while its synchronized request is up and it has not yet acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.cross_rdata"]
reason = "loaded before the acknowledge rises and held until the next request; the APB domain loads it only when its synchronized acknowledge is up"
