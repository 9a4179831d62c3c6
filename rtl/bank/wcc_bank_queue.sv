// Bank request queue

module wcc_bank_queue
  import wcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request link
  input  logic                   req_valid,
  input  logic [OP_W-1:0]        req_opcode,
  input  logic [BANK_ADDR_W-1:0] req_addr,
  input  logic [LINE_W-1:0]      req_data,
  input  logic [MASK_W-1:0]      req_be,
  input  logic [HTAG_W-1:0]      req_tag,
  input  logic [WEAR_W-1:0]      req_wear,

  // head entry
  input  logic                   pop,
  output logic                   head_ready,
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
        end else if (pop && head == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Store request fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (req_valid && tail == 2'(i)) begin
        entry_opcode[i] <= req_opcode;
        entry_addr[i] <= req_addr;
        entry_data[i] <= req_data;
        entry_be[i] <= req_be;
        entry_tag[i] <= req_tag;
      end
    end
  end

  // Store the wear estimate one cycle later
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (wear_pending && wear_index == 2'(i)) begin
        entry_wear[i] <= req_wear;
      end
    end
  end

  // Present the head
  // An entry can issue at the edge that stores its wear, because the tag stage reads the wear only in the cycle after that edge.
  assign head_ready = entry_valid[head];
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
