// Behavioral model of the fakeram7_64x256 SRAM macro

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:63];

  // read old data, write new data, on the rising edge while enabled
  // The output is unknown after an edge without ce_in, as in the kit's model, so no design can rely on it holding.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
