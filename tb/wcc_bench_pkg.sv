// Bench package

package wcc_bench_pkg;

  // sensor stimulus
  bit       sensor_warn = 1'b0;
  bit [7:0] sensor_level = 8'd0;

  // sensor inputs as the model last sampled them
  bit       sensor_en_seen = 1'b0;
  bit [3:0] sensor_trim_seen = 4'd0;

endpackage
