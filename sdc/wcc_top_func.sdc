# WCC top, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Hold scan off, as the system ties both inputs low in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, and the sensor's views carry the same figures at every corner,
# so these take 10% in place of 5%.
foreach cell {fakeram7_256x32 fakeram7_64x256 power_fail_sensor} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$cell]
}

# host interface
set core [at_mean_arrival core_clk]
set host_inputs [get_ports {host_req_valid host_req_opcode* host_req_addr* host_req_data* host_req_be* host_req_tag* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_mask* host_rsp_tag* host_rsp_status*}]
set_input_delay {*}$core -max 470 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 470 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# media interface
set media_inputs [get_ports {media_wr_ready media_busy*}]
set media_outputs [get_ports {media_wr_valid media_wr_addr* media_wr_data* media_wr_mask*}]
set_input_delay {*}$core -max 590 $media_inputs
set_input_delay {*}$core -min 0 $media_inputs
set_output_delay {*}$core -max 590 $media_outputs
set_output_delay {*}$core -min 0 $media_outputs

# APB interface
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan interface, a quarter of each chain's clock
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_inputs {*}[get_ports scan_in\[$chain\]]
  lappend core_scan_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 294 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 294 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# chain 21 runs on apb_clk
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[21]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[21]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[21]}]

# Bound the raw resets, which are asserted asynchronously, so that they drop the port handshakes
# within the cycle in which they arrive. Their release is synchronized inside.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound the crossings between core_clk and apb_clk to one core period. Each side holds its address and
# data stable while its request is up, so the bus settles before the synchronized request is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The two clocks are unrelated, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The sensor's warning is asynchronous and enters a two-flop synchronizer. Bound its wire to one core
# period so that the halt reaches the banks in the cycles that the specification allows.
set_max_delay 1176 -ignore_clock_latency -from [get_pins u_sensor/warn]
set_false_path -hold -from [get_pins u_sensor/warn]
