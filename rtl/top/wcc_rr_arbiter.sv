// Round-robin arbiter

module wcc_rr_arbiter #(
  parameter int N = 4,
  parameter int IDX_W = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [IDX_W-1:0] last;
  logic [N-1:0]     after_last;
  logic [N-1:0]     upper;
  logic [N-1:0]     upper_first;
  logic [N-1:0]     any_first;
  logic [IDX_W-1:0] grant_index;

  // mark requesters after the last winner
  always_comb begin
    for (int i = 0; i < N; i++) begin
      after_last[i] = (i > int'(last));
    end
  end

  // take the lowest of those, else the lowest overall
  assign upper = request & after_last;

  wcc_first_one #(
    .N (N)
  ) u_upper_first (
    .bits  (upper),
    .first (upper_first)
  );

  wcc_first_one #(
    .N (N)
  ) u_any_first (
    .bits  (request),
    .first (any_first)
  );

  assign grant = (|upper) ? upper_first : any_first;

  // encode the winner
  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = IDX_W'(i);
      end
    end
  end

  // remember the winner of a used grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= IDX_W'(N - 1);
    end else if (advance && (|request)) begin
      last <= grant_index;
    end
  end

endmodule
