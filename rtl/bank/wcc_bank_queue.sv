// Bank request queue

module wcc_bank_queue
  import wcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // request link
  input  logic                   req_valid,
  input  logic [OP_W-1:0]        req_opcode,
  input  logic [BANK_ADDR_W-1:0] req_addr,
  input  logic [LINE_W-1:0]      req_data,
  input  logic [MASK_W-1:0]      req_be,
  input  logic [HTAG_W-1:0]      req_tag,
  input  logic [WEAR_W-1:0]      req_wear,

  // halt marks
  input  logic                   hold,

  // head entry
  input  logic                   pop,
  output logic                   head_ready,
  output logic                   head_held,
  output logic [1:0]             head_index,
  output logic [OP_W-1:0]        head_opcode,
  output logic [BANK_ADDR_W-1:0] head_addr,
  output logic [HTAG_W-1:0]      head_tag,
  output logic [WEAR_W-1:0]      head_wear,

  // read port
  input  logic [1:0]             read_index,
  output logic [LINE_W-1:0]      read_data,
  output logic [MASK_W-1:0]      read_be,
  output logic [HTAG_W-1:0]      read_tag
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_held;
  logic [ENTRIES-1:0][OP_W-1:0]        entry_opcode;
  logic [ENTRIES-1:0][BANK_ADDR_W-1:0] entry_addr;
  logic [ENTRIES-1:0][LINE_W-1:0]      entry_data;
  logic [ENTRIES-1:0][MASK_W-1:0]      entry_be;
  logic [ENTRIES-1:0][HTAG_W-1:0]      entry_tag;
  logic [ENTRIES-1:0][WEAR_W-1:0]      entry_wear;

  logic [1:0] head;
  logic [1:0] tail;
  logic       wear_pending;
  logic [1:0] wear_index;

  // Track pointers and entry state
  // The top spends a credit per request, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      wear_pending <= 1'b0;
      wear_index <= '0;
      entry_valid <= '0;
      entry_held <= '0;
    end else begin
      wear_pending <= req_valid;
      wear_index <= tail;
      if (req_valid) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (req_valid && tail == 2'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_held[i] <= hold;
        end else if (pop && head == 2'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_held[i] <= 1'b0;
        end else if (hold && entry_valid[i]) begin
          entry_held[i] <= 1'b1;
        end
      end
    end
  end

  // Store each entry on its own gated clocks
  // The wear estimate arrives one cycle after its request, so it has a gate of its own.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   store_enable;
    logic                   store_clk;
    logic                   wear_enable;
    logic                   wear_clk;
    logic [OP_W-1:0]        opcode;
    logic [BANK_ADDR_W-1:0] addr;
    logic [LINE_W-1:0]      data;
    logic [MASK_W-1:0]      be;
    logic [HTAG_W-1:0]      tag;
    logic [WEAR_W-1:0]      wear;

    assign store_enable = req_valid & (tail == 2'(i));
    assign wear_enable = wear_pending & (wear_index == 2'(i));

    wcc_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_enable),
      .test_enable (scan_mode),
      .gated_clk   (store_clk)
    );

    wcc_clock_gate u_wear_gate (
      .clk         (clk),
      .enable      (wear_enable),
      .test_enable (scan_mode),
      .gated_clk   (wear_clk)
    );

    always_ff @(posedge store_clk) begin
      opcode <= req_opcode;
      addr <= req_addr;
      data <= req_data;
      be <= req_be;
      tag <= req_tag;
    end

    always_ff @(posedge wear_clk) begin
      wear <= req_wear;
    end

    assign entry_opcode[i] = opcode;
    assign entry_addr[i] = addr;
    assign entry_data[i] = data;
    assign entry_be[i] = be;
    assign entry_tag[i] = tag;
    assign entry_wear[i] = wear;
  end

  // Present the head
  // An entry can issue at the edge that stores its wear, because the tag stage reads the wear only in the cycle after that edge.
  assign head_ready = entry_valid[head];
  // An entry that is queued, or arrives, while intake is halted stays marked until it leaves, so it is answered HALTED also after the halt ends.
  assign head_held = entry_held[head];
  assign head_index = head;
  assign head_opcode = entry_opcode[head];
  assign head_addr = entry_addr[head];
  assign head_tag = entry_tag[head];
  assign head_wear = entry_wear[head];

  // Read an issued entry
  assign read_data = entry_data[read_index];
  assign read_be = entry_be[read_index];
  assign read_tag = entry_tag[read_index];

endmodule
