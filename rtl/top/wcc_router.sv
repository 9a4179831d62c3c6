// Host request router

module wcc_router
  import wcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // host requests
  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic [OP_W-1:0]        host_req_opcode,
  input  logic [ADDR_W-1:0]      host_req_addr,
  input  logic [LINE_W-1:0]      host_req_data,
  input  logic [MASK_W-1:0]      host_req_be,
  input  logic [HTAG_W-1:0]      host_req_tag,

  // control
  input  logic                   init_done,
  input  logic                   halt,
  input  logic                   pause,

  // bank request link
  output logic [BANKS-1:0]       req_valid,
  output logic [OP_W-1:0]        req_opcode,
  output logic [BANK_ADDR_W-1:0] req_addr,
  output logic [LINE_W-1:0]      req_data,
  output logic [MASK_W-1:0]      req_be,
  output logic [HTAG_W-1:0]      req_tag,
  input  logic [BANKS-1:0]       req_credit,

  // wear lookup
  output logic                   lookup_valid,
  output logic [REGION_W-1:0]    lookup_region,

  // refused requests
  output logic                   answer_valid,
  output logic [HTAG_W-1:0]      answer_tag,
  output logic [STATUS_W-1:0]    answer_status,
  input  logic                   answer_pop
);

  logic [7:0]          word_full;
  logic [7:0]          word_empty;
  logic                one_word;
  logic                atomic_be_ok;
  logic                is_atomic;
  logic                legal;

  logic                intake_valid;
  logic [OP_W-1:0]     intake_opcode;
  logic [ADDR_W-1:0]   intake_addr;
  logic [LINE_W-1:0]   intake_data;
  logic [MASK_W-1:0]   intake_be;
  logic [HTAG_W-1:0]   intake_tag;
  logic                intake_legal;
  logic                intake_held;
  logic [1:0]          intake_bank;

  logic [BANKS-1:0][2:0] credit_count;
  logic                halted;
  logic [BANKS-1:0]    bound;
  logic [BANKS-1:0]    credit_ok;
  logic [BANKS-1:0]    spend;
  logic                intake_go;
  logic                intake_answer;

  logic                intake_clk;
  logic                link_clk;
  logic                answer_clk;

  // check the byte enables of an atomic at the pins
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_full[k] = &host_req_be[8*k +: 8];
      word_empty[k] = ~|host_req_be[8*k +: 8];
    end
  end

  assign one_word = (|word_full) && ((word_full & (word_full - 8'd1)) == 8'd0);
  assign atomic_be_ok = one_word && (&(word_full | word_empty));

  // check the opcode
  assign is_atomic = (host_req_opcode == OP_ADD) || (host_req_opcode == OP_SWAP) || (host_req_opcode == OP_CAS);

  always_comb begin
    legal = 1'b0;
    if (host_req_opcode == OP_WRITE) begin
      legal = |host_req_be;
    end else if (host_req_opcode == OP_READ) begin
      legal = 1'b1;
    end else if (is_atomic) begin
      legal = atomic_be_ok;
    end
  end

  // host request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else if (host_req_ready) begin
      intake_valid <= host_req_valid;
    end
  end

  wcc_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (host_req_ready),
    .test_enable (scan_mode),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_opcode <= host_req_opcode;
    intake_addr <= host_req_addr;
    intake_data <= host_req_data;
    intake_be <= host_req_be;
    intake_tag <= host_req_tag;
    intake_legal <= legal;
  end

  assign intake_bank = intake_addr[1:0];

  // The router keeps its own copy of the halt next to the host pins. It is one edge later than the
  // banks' halt, which still refuses every request accepted at the fourth edge after the warning.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else begin
      halted <= halt;
    end
  end

  // A request accepted, or held in the register, while intake is halted stays marked until it leaves, so it is
  // answered HALTED also when the halt ends before the answer register is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_held <= 1'b0;
    end else if (host_req_ready) begin
      intake_held <= host_req_valid && halted;
    end else if (intake_valid && halted) begin
      intake_held <= 1'b1;
    end
  end

  // spend a credit, or one that returns in this cycle
  // Everything but the returned credit is settled from registers, so req_credit from the far banks enters last.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bound[b] = intake_valid && intake_legal && !halted && !intake_held && !pause && (intake_bank == 2'(b));
      credit_ok[b] = (credit_count[b] != 3'd0) || req_credit[b];
      spend[b] = bound[b] && credit_ok[b];
    end
  end

  assign intake_go = |spend;
  assign intake_answer = intake_valid && (halted || intake_held || !intake_legal) && !answer_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit_count[b] <= 3'd4;
      end else begin
        credit_count[b] <= credit_count[b] - {2'b00, spend[b]} + {2'b00, req_credit[b]};
      end
    end
  end

  // take a new request when the register empties
  assign host_req_ready = init_done && (!intake_valid || intake_go || intake_answer);

  // request link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= spend;
    end
  end

  // The link fields load only when a request leaves, because the banks sample them only with req_valid.
  wcc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (intake_go),
    .test_enable (scan_mode),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    req_opcode <= intake_opcode;
    req_addr <= intake_addr[ADDR_W-1:2];
    req_data <= intake_data;
    req_be <= intake_be;
    req_tag <= intake_tag;
  end

  // read the region's wear as the request leaves
  assign lookup_valid = intake_go;
  assign lookup_region = {intake_addr[11:8], intake_addr[17:12]};

  // answer register for refused requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (intake_answer) begin
      answer_valid <= 1'b1;
    end else if (answer_pop) begin
      answer_valid <= 1'b0;
    end
  end

  wcc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (intake_answer),
    .test_enable (scan_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= intake_tag;
    answer_status <= (halted || intake_held) ? ST_HALTED : ST_ERROR;
  end

endmodule
