// Power-fail sensor model

module power_fail_sensor (
  input clk,
  input en,
  input [3:0] trim,
  output reg [7:0] level,
  output warn
);

  // warning straight from the bench
  assign warn = wcc_bench_pkg::sensor_warn;

  // level valid 1.2 ns after the clock
  always @(posedge clk) begin
    level <= #1.2 wcc_bench_pkg::sensor_level;
  end

  // report the control inputs
  always @(posedge clk) begin
    wcc_bench_pkg::sensor_en_seen <= en;
    wcc_bench_pkg::sensor_trim_seen <= trim;
  end

endmodule
