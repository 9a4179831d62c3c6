// Core-domain registers

module wcc_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // crossing from the APB domain
  input  logic        cross_req,
  input  logic [2:0]  cross_index,
  input  logic        cross_write,
  input  logic [11:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // control
  output logic        flush_cmd,
  output logic        resume_cmd,
  output logic [1:0]  age_shift,
  output logic [1:0]  wear_shift,
  output logic [7:0]  busy_penalty,

  // status
  input  logic        init_done,
  input  logic        halted,
  input  logic        flushing,
  input  logic        flush_done,
  input  logic        pf_latched,
  input  logic        warn,

  // events, one cycle wide and registered
  input  logic        media_accepted,
  input  logic        host_halted
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_WEIGHTS = 3'd2;
  localparam logic [2:0] REG_MEDIA_WRITES = 3'd3;
  localparam logic [2:0] REG_HALTED_COUNT = 3'd4;

  logic        req_sync;
  logic        act;
  logic [31:0] media_writes;
  logic [31:0] halted_count;
  logic [31:0] read_value;
  logic        weights_write;
  logic        read_clk;
  logic        weights_clk;
  logic        media_clk;
  logic        halted_clk;

  // Add one with a log-depth carry, because a rippled 32-bit carry does not fit the core cycle.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] carry;
    carry = {value[30:0], 1'b1};
    for (int level = 0; level < 5; level++) begin
      carry = carry & ((carry << (1 << level)) | ((32'd1 << (1 << level)) - 32'd1));
    end
    return value ^ carry;
  endfunction

  // synchronize the request
  wcc_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // act once per request, with index and data held by the APB side
  assign act = req_sync && !cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (act) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (cross_index)
      REG_STATUS: read_value = {26'd0, warn, pf_latched, flush_done, flushing, halted, init_done};
      REG_WEIGHTS: read_value = {16'd0, busy_penalty, 2'd0, wear_shift, 2'd0, age_shift};
      REG_MEDIA_WRITES: read_value = media_writes;
      REG_HALTED_COUNT: read_value = halted_count;
      default: read_value = '0;
    endcase
  end

  // The read data register has no reset. The APB side loads it only after it has seen the
  // acknowledge of a completed request, and every request loads it first, so its value after reset
  // is never read. A reset in front of its input lay on the longest placed path of the top.
  wcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cross_rdata <= cross_write ? 32'd0 : read_value;
  end

  // The register groups below run on gated clocks, which are also enabled through reset.

  // write the control and weight registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_cmd <= 1'b0;
      resume_cmd <= 1'b0;
    end else begin
      flush_cmd <= act && cross_write && (cross_index == REG_CTRL) && cross_wdata[0];
      resume_cmd <= act && cross_write && (cross_index == REG_CTRL) && cross_wdata[1];
    end
  end

  assign weights_write = act && cross_write && (cross_index == REG_WEIGHTS);

  wcc_clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (weights_write || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (!rst_n) begin
      age_shift <= 2'd1;
      wear_shift <= 2'd1;
      busy_penalty <= 8'h40;
    end else begin
      age_shift <= cross_wdata[1:0];
      wear_shift <= cross_wdata[3:2];
      busy_penalty <= cross_wdata[11:4];
    end
  end

  // count media writes and HALTED answers
  wcc_clock_gate u_media_gate (
    .clk         (clk),
    .enable      (media_accepted || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (media_clk)
  );

  always_ff @(posedge media_clk) begin
    if (!rst_n) begin
      media_writes <= '0;
    end else begin
      media_writes <= increment(media_writes);
    end
  end

  wcc_clock_gate u_halted_gate (
    .clk         (clk),
    .enable      (host_halted || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (halted_clk)
  );

  always_ff @(posedge halted_clk) begin
    if (!rst_n) begin
      halted_count <= '0;
    end else begin
      halted_count <= increment(halted_count);
    end
  end

endmodule
