// Byte merge and atomic ALU

module wcc_bank_merge
  import wcc_pkg::*;
(
  // line as read
  input  logic [LINE_W-1:0]   old_line,
  input  logic [MASK_W-1:0]   old_mask,

  // request
  input  logic [LINE_W-1:0]   data,
  input  logic [MASK_W-1:0]   be,
  input  logic [OP_W-1:0]     opcode,
  input  logic                is_write,
  input  logic                is_read,
  input  logic                is_atomic,
  input  logic                hit,
  input  logic                allocate,

  // atomic operands
  input  logic [2:0]          word,
  input  logic [63:0]         operand,
  input  logic [63:0]         swap_value,

  // results
  output logic [LINE_W-1:0]   line,
  output logic [MASK_W-1:0]   mask,
  output logic                changed,
  output logic [STATUS_W-1:0] response_status,
  output logic [LINE_W-1:0]   response_data,
  output logic [MASK_W-1:0]   response_mask
);

  localparam int WORDS = LINE_W / 64;

  logic [63:0]       old_word;
  logic [7:0]        old_word_mask;
  logic              atomic_done;
  logic [63:0]       result;
  logic [WORDS-1:0]  word_select;
  logic [MASK_W-1:0] word_bytes;

  // Pick the addressed word
  assign old_word = old_line[64*word +: 64];
  assign old_word_mask = old_mask[8*word +: 8];
  assign atomic_done = is_atomic & hit & (&old_word_mask);

  // Run the atomic operation
  always_comb begin
    case (opcode)
      OP_ADD: begin
        result = old_word + operand;
      end
      OP_SWAP: begin
        result = operand;
      end
      default: begin
        result = (old_word == operand) ? swap_value : old_word;
      end
    endcase
  end

  // Decode the word position
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_select[w] = word == 3'(w);
      word_bytes[8*w +: 8] = {8{word_select[w]}};
    end
  end

  // Merge bytes over the old line
  // An allocation starts from zeros because the array row still holds the victim.
  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      logic       take_new;
      logic [7:0] new_byte;
      logic [7:0] base_byte;

      take_new = (is_write & be[b]) | (atomic_done & word_select[b/8]);
      new_byte = is_atomic ? result[8*(b%8) +: 8] : data[8*b +: 8];
      base_byte = allocate ? 8'h00 : old_line[8*b +: 8];
      line[8*b +: 8] = take_new ? new_byte : base_byte;
    end
  end

  // Update the byte mask
  always_comb begin
    if (allocate) begin
      mask = be;
    end else if (is_write) begin
      mask = old_mask | be;
    end else begin
      mask = old_mask;
    end
  end

  assign changed = is_write | atomic_done;

  // Build the response
  // Atomic and read data both come from the old line, so one byte mask selects either.
  always_comb begin
    if (is_read & hit) begin
      response_mask = old_mask;
    end else if (atomic_done) begin
      response_mask = word_bytes;
    end else begin
      response_mask = '0;
    end
    for (int b = 0; b < MASK_W; b++) begin
      response_data[8*b +: 8] = old_line[8*b +: 8] & {8{response_mask[b]}};
    end
  end

  assign response_status = (is_atomic & ~atomic_done) ? ST_ABSENT : ST_OK;

endmodule
