// Lowest set bit

module wcc_first_one #(
  parameter int N = 4
) (
  input  logic [N-1:0] bits,
  output logic [N-1:0] first
);

  logic [N-1:0] below;

  // OR every lower bit, doubling the span at each level
  always_comb begin
    below = bits << 1;
    for (int level = 0; level < N; level++) begin
      if ((1 << level) < N) begin
        below = below | (below << (1 << level));
      end
    end
  end

  assign first = bits & ~below;

endmodule
