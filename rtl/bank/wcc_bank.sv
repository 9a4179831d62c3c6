// Write-combining cache bank

module wcc_bank
  import wcc_pkg::*;
#(
  parameter int EVICT_SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // requests
  input  logic                   req_valid,
  input  logic [OP_W-1:0]        req_opcode,
  input  logic [BANK_ADDR_W-1:0] req_addr,
  input  logic [LINE_W-1:0]      req_data,
  input  logic [MASK_W-1:0]      req_be,
  input  logic [HTAG_W-1:0]      req_tag,
  input  logic [WEAR_W-1:0]      req_wear,
  output logic                   req_credit,

  // responses
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [LINE_W-1:0]      rsp_data,
  output logic [MASK_W-1:0]      rsp_mask,
  output logic [HTAG_W-1:0]      rsp_tag,
  output logic [STATUS_W-1:0]    rsp_status,

  // evictions
  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [BANK_ADDR_W-1:0] evict_addr,
  output logic [LINE_W-1:0]      evict_data,
  output logic [MASK_W-1:0]      evict_mask,
  output logic [STAGED_W-1:0]    evict_index,

  // staged-list release
  input  logic                   release_valid,
  input  logic [STAGED_W-1:0]    release_index,

  // control
  input  logic                   ctrl_halt,
  input  logic                   ctrl_sweep,
  input  logic [PARTITIONS-1:0]  ctrl_busy,
  input  logic [1:0]             ctrl_age_shift,
  input  logic [1:0]             ctrl_wear_shift,
  input  logic [7:0]             ctrl_busy_penalty,
  output logic                   ctrl_ready,
  output logic                   ctrl_swept,
  output logic                   ctrl_empty,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int SLOT_W = (EVICT_SLOTS > 8) ? 4 : ((EVICT_SLOTS > 4) ? 3 : 2);
  localparam int RESPONSE_DEPTH = 3;
  localparam int WORD_W = 64;

  // control and phase
  logic                      halt;
  logic                      sweep;
  logic [PARTITIONS-1:0]     busy;
  logic [1:0]                age_shift;
  logic [1:0]                wear_shift;
  logic [7:0]                busy_penalty;
  logic                      issue_phase;
  logic [SET_W-1:0]          clear_set;

  // queue
  logic                      head_ready;
  logic                      head_held;
  logic [1:0]                head_index;
  logic [OP_W-1:0]           head_opcode;
  logic [BANK_ADDR_W-1:0]    head_addr;
  logic [HTAG_W-1:0]         head_tag;
  logic [WEAR_W-1:0]         head_wear;
  logic [1:0]                read_index;
  logic [LINE_W-1:0]         read_data;
  logic [MASK_W-1:0]         read_be;
  logic [HTAG_W-1:0]         read_tag;
  logic                      pop_request;
  logic                      pop_halted;

  // issue
  logic                      pipeline_empty;
  logic [1:0]                response_inflight;
  logic [2:0]                response_space;
  logic                      issue_request;
  logic                      issue_sweep;
  logic                      issue;
  logic [SET_W-1:0]          issue_set;

  // sweep
  logic [ROW_W-1:0]          sweep_position;
  logic                      sweep_started;
  logic                      sweep_finished;
  logic                      sweep_run;

  // tag stage
  logic                      tag_valid;
  logic                      tag_sweep;
  logic                      tag_write;
  logic                      tag_read;
  logic                      tag_atomic;
  logic [OP_W-1:0]           tag_opcode;
  logic [BANK_ADDR_W-1:0]    tag_addr;
  logic [1:0]                tag_way;
  logic [1:0]                tag_index;
  logic [WAYS*WAY_ROW_W-1:0] tag_row;
  logic [WAYS*WAY_ROW_W-1:0] tag_row_next;
  logic                      tag_proceed;
  logic                      decide_proceed;
  logic                      decide_hit;
  logic                      decide_allocate;
  logic                      decide_array;
  logic                      decide_reserve;
  logic                      decide_slot_merge;
  logic [1:0]                decide_way;
  logic [TAG_W-1:0]          evicted_tag;
  logic [ROW_W-1:0]          tag_row_addr;
  logic                      forward;

  // slots and staged list
  logic                      slot_occupied;
  logic                      slot_held;
  logic [SLOT_W-1:0]         held_index;
  logic                      slot_free;
  logic [SLOT_W-1:0]         free_index;
  logic                      slots_busy;
  logic                      staged_match;
  logic                      staged_free;
  logic [STAGED_W-1:0]       staged_free_index;
  logic                      staged_empty;
  logic                      transfer;

  // data stage
  logic                      data_valid;
  logic                      data_response;
  logic                      data_write;
  logic                      data_read;
  logic                      data_atomic;
  logic [OP_W-1:0]           data_opcode;
  logic                      data_hit;
  logic                      data_allocate;
  logic                      data_array;
  logic                      data_fill;
  logic                      data_slot_merge;
  logic [SLOT_W-1:0]         data_slot;
  logic [ROW_W-1:0]          data_row;
  logic [1:0]                data_index;
  logic                      data_forward;
  logic [LINE_W-1:0]         sram_line;
  logic [MASK_W-1:0]         sram_mask;
  logic [2:0]                operand_word;
  logic [2:0]                swap_word;

  // merge stage
  logic                      merge_valid;
  logic                      merge_response;
  logic                      merge_write;
  logic                      merge_read;
  logic                      merge_atomic;
  logic [OP_W-1:0]           merge_opcode;
  logic                      merge_hit;
  logic                      merge_allocate;
  logic                      merge_array;
  logic                      merge_fill;
  logic                      merge_slot_merge;
  logic [SLOT_W-1:0]         merge_slot;
  logic [ROW_W-1:0]          merge_row;
  logic [1:0]                merge_index;
  logic [LINE_W-1:0]         merge_line;
  logic [MASK_W-1:0]         merge_mask;
  logic [2:0]                merge_word;
  logic [WORD_W-1:0]         merge_operand;
  logic [WORD_W-1:0]         merge_swap;
  logic [LINE_W-1:0]         merged_line;
  logic [MASK_W-1:0]         merged_mask;
  logic                      merged_changed;
  logic [STATUS_W-1:0]       merged_status;
  logic [LINE_W-1:0]         merged_response_data;
  logic [MASK_W-1:0]         merged_response_mask;

  // write stage
  logic                      write_enable;
  logic [ROW_W-1:0]          write_row;
  logic [LINE_W-1:0]         write_line;
  logic [MASK_W-1:0]         write_mask;

  // SRAM ports
  logic                      tag_ce;
  logic                      tag_we;
  logic [SET_W-1:0]          tag_sram_addr;
  logic [WAYS*WAY_ROW_W-1:0] tag_wdata;
  logic                      array_ce;
  logic                      array_we;
  logic [ROW_W-1:0]          array_addr;

  // response push
  logic                      push;
  logic [HTAG_W-1:0]         push_tag;
  logic [STATUS_W-1:0]       push_status;

  // Tie off the scan outputs
  // The flow stitches the four chains through this block and drives these ports then.
  assign scan_out = '0;

  // Register control inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt <= 1'b0;
      sweep <= 1'b0;
      busy <= '0;
      age_shift <= '0;
      wear_shift <= '0;
      busy_penalty <= '0;
    end else begin
      halt <= ctrl_halt;
      sweep <= ctrl_sweep;
      busy <= ctrl_busy;
      age_shift <= ctrl_age_shift;
      wear_shift <= ctrl_wear_shift;
      busy_penalty <= ctrl_busy_penalty;
    end
  end

  // Toggle the phase and clear the tag rows
  // The phase is 1 in the cycle before each tag read edge, so the tag SRAM is written in the other cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 1'b0;
      clear_set <= '0;
      ctrl_ready <= 1'b0;
    end else begin
      issue_phase <= ~issue_phase;
      if (!ctrl_ready) begin
        clear_set <= clear_set + 1'b1;
      end
      if (!ctrl_ready && clear_set == '1) begin
        ctrl_ready <= 1'b1;
      end
    end
  end

  // Request queue

  wcc_bank_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .req_valid   (req_valid),
    .req_opcode  (req_opcode),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_be      (req_be),
    .req_tag     (req_tag),
    .req_wear    (req_wear),
    .hold        (halt),
    .pop         (pop_request | pop_halted),
    .head_ready  (head_ready),
    .head_held   (head_held),
    .head_index  (head_index),
    .head_opcode (head_opcode),
    .head_addr   (head_addr),
    .head_tag    (head_tag),
    .head_wear   (head_wear),
    .read_index  (read_index),
    .read_data   (read_data),
    .read_be     (read_be),
    .read_tag    (read_tag)
  );

  // Share the read port between stages
  // The data stage runs in issue-phase cycles and the merge stage in the others.
  assign read_index = issue_phase ? data_index : merge_index;

  // Return a credit for every entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop_request | pop_halted;
    end
  end

  // Issue

  // Count responses still to come
  assign response_inflight = 2'(tag_valid && !tag_sweep) + 2'(data_valid && data_response) + 2'(merge_valid && merge_response);
  assign pipeline_empty = ~tag_valid & ~data_valid & ~merge_valid;

  // Issue a request or a sweep operation
  // A request issues only when the response queue has room for it and every response in flight, so the pipeline never waits for the port.
  assign sweep_run = sweep & ~sweep_finished;
  assign issue_request = ctrl_ready & issue_phase & ~halt & ~head_held & ~sweep_run & head_ready & (response_space > 3'(response_inflight));
  assign issue_sweep = ctrl_ready & issue_phase & sweep_run & (sweep_started | pipeline_empty);
  assign issue = issue_request | issue_sweep;
  assign issue_set = issue_sweep ? sweep_position[ROW_W-1:2] : head_addr[SET_W-1:0];

  // Answer queued requests while halted, and those marked while halted after the halt ends
  assign pop_halted = (halt | head_held) & head_ready & (response_inflight == 2'd0) & (response_space != 3'd0);

  // Load the tag stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_sweep <= 1'b0;
      tag_write <= 1'b0;
      tag_read <= 1'b0;
      tag_atomic <= 1'b0;
    end else begin
      tag_valid <= issue;
      tag_sweep <= issue_sweep;
      tag_write <= issue_request & (head_opcode == OP_WRITE);
      tag_read <= issue_request & (head_opcode == OP_READ);
      tag_atomic <= issue_request & (head_opcode != OP_WRITE) & (head_opcode != OP_READ);
    end
  end

  // Load tag stage payloads
  // Payload registers load every cycle because each value is used only in the cycle after its load, and a load enable would cost a mux per bit.
  always_ff @(posedge clk) begin
    tag_opcode <= head_opcode;
    tag_addr <= {head_addr[BANK_ADDR_W-1:SET_W], issue_set};
    tag_way <= sweep_position[1:0];
    tag_index <= head_index;
  end

  // Sweep

  // Walk every set and way once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_position <= '0;
      sweep_started <= 1'b0;
      sweep_finished <= 1'b0;
      ctrl_swept <= 1'b0;
    end else if (!sweep) begin
      sweep_position <= '0;
      sweep_started <= 1'b0;
      sweep_finished <= 1'b0;
      ctrl_swept <= 1'b0;
    end else begin
      if (issue_sweep) begin
        sweep_started <= 1'b1;
      end
      if (tag_proceed && tag_sweep) begin
        sweep_position <= sweep_position + 1'b1;
      end
      if (tag_proceed && tag_sweep && sweep_position == '1) begin
        sweep_finished <= 1'b1;
      end
      ctrl_swept <= sweep_finished & pipeline_empty;
    end
  end

  // Tag stage

  wcc_sram_64x256 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_sram_addr),
    .wdata (tag_wdata),
    .rdata (tag_row)
  );

  wcc_bank_slots #(
    .SLOTS (EVICT_SLOTS)
  ) u_slots (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .lookup_addr        (tag_addr),
    .lookup_occupied    (slot_occupied),
    .lookup_held        (slot_held),
    .held_index         (held_index),
    .free_any           (slot_free),
    .free_index         (free_index),
    .occupied_any       (slots_busy),
    .reserve            (tag_proceed & decide_reserve),
    .reserve_addr       ({evicted_tag, tag_addr[SET_W-1:0]}),
    .write_valid        (merge_valid & (merge_fill | merge_slot_merge)),
    .write_index        (merge_slot),
    .write_data         (merge_fill ? merge_line : read_data),
    .write_byte_enable  (merge_fill ? {MASK_W{1'b1}} : read_be),
    .write_mask         (merge_fill ? merge_mask : {MASK_W{1'b1}}),
    .offer_enable       (ctrl_ready & issue_phase & staged_free),
    .data_target        (data_valid & (data_fill | data_slot_merge)),
    .data_target_index  (data_slot),
    .staged_index       (staged_free_index),
    .evict_valid        (evict_valid),
    .evict_ready        (evict_ready),
    .evict_addr         (evict_addr),
    .evict_data         (evict_data),
    .evict_mask         (evict_mask),
    .evict_index        (evict_index)
  );

  assign transfer = evict_valid & evict_ready;

  wcc_bank_staged u_staged (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .lookup_addr   (tag_addr),
    .lookup_match  (staged_match),
    .free_any      (staged_free),
    .free_index    (staged_free_index),
    .empty         (staged_empty),
    .insert        (transfer),
    .insert_index  (evict_index),
    .insert_addr   (evict_addr),
    .release_valid (release_valid),
    .release_index (release_index)
  );

  wcc_bank_tag u_decide (
    .row           (tag_row),
    .request_tag   (tag_addr[BANK_ADDR_W-1:SET_W]),
    .is_write      (tag_write),
    .is_sweep      (tag_sweep),
    .sweep_way     (tag_way),
    .wear          (head_wear),
    .slot_match    (slot_occupied),
    .slot_held     (slot_held),
    .staged_match  (staged_match),
    .slot_free     (slot_free),
    .busy          (busy),
    .age_shift     (age_shift),
    .wear_shift    (wear_shift),
    .busy_penalty  (busy_penalty),
    .proceed       (decide_proceed),
    .hit           (decide_hit),
    .allocate      (decide_allocate),
    .array_access  (decide_array),
    .reserve       (decide_reserve),
    .slot_merge    (decide_slot_merge),
    .way           (decide_way),
    .evicted_tag   (evicted_tag),
    .row_next      (tag_row_next)
  );

  assign tag_proceed = tag_valid & decide_proceed;
  assign pop_request = tag_proceed & ~tag_sweep;
  assign tag_row_addr = {tag_addr[SET_W-1:0], decide_way};

  // Match the row of the request one ahead
  // That request is in its merge stage and its result reaches the SRAM only after this one reads, so its merged line is forwarded.
  assign forward = merge_valid & merge_array & (merge_row == tag_row_addr);

  // Drive the tag SRAM
  // Reads go at issue edges and writes at the edges between, and the clear after reset writes every edge.
  assign tag_ce = ~ctrl_ready | issue | tag_proceed;
  assign tag_we = ~ctrl_ready | tag_proceed;
  assign tag_sram_addr = !ctrl_ready ? clear_set : (issue_phase ? issue_set : tag_addr[SET_W-1:0]);
  assign tag_wdata = tag_row_next & {(WAYS*WAY_ROW_W){ctrl_ready}};

  // Load the data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_response <= 1'b0;
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_atomic <= 1'b0;
      data_hit <= 1'b0;
      data_allocate <= 1'b0;
      data_array <= 1'b0;
      data_fill <= 1'b0;
      data_slot_merge <= 1'b0;
      data_forward <= 1'b0;
    end else begin
      data_valid <= tag_proceed;
      data_response <= tag_proceed & ~tag_sweep;
      data_write <= tag_proceed & tag_write;
      data_read <= tag_proceed & tag_read;
      data_atomic <= tag_proceed & tag_atomic;
      data_hit <= tag_proceed & decide_hit;
      data_allocate <= tag_proceed & decide_allocate;
      data_array <= tag_proceed & decide_array;
      data_fill <= tag_proceed & decide_reserve;
      data_slot_merge <= tag_proceed & decide_slot_merge;
      data_forward <= forward;
    end
  end

  always_ff @(posedge clk) begin
    data_opcode <= tag_opcode;
    data_slot <= decide_reserve ? free_index : held_index;
    data_row <= tag_row_addr;
    data_index <= tag_index;
  end

  // Data stage

  // Read the line and mask arrays
  // Reads are at the edge after the tag stage and writes at the edge after the write stage, so the two never meet.
  assign array_ce = issue_phase ? write_enable : tag_valid;
  assign array_we = issue_phase & write_enable;
  assign array_addr = issue_phase ? write_row : tag_row_addr;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    wcc_sram_data u_data (
      .clk   (clk),
      .ce    (array_ce),
      .we    (array_we),
      .addr  (array_addr),
      .wdata (write_line[q*QUARTER_W +: QUARTER_W]),
      .rdata (sram_line[q*QUARTER_W +: QUARTER_W])
    );
  end

  wcc_sram_mask u_mask (
    .clk   (clk),
    .ce    (array_ce),
    .we    (array_we),
    .addr  (array_addr),
    .wdata (write_mask),
    .rdata (sram_mask)
  );

  // Find the atomic word from its byte enables
  always_comb begin
    operand_word = '0;
    for (int w = 0; w < LINE_W / WORD_W; w++) begin
      if (read_be[8*w]) begin
        operand_word = 3'(w);
      end
    end
  end

  assign swap_word = operand_word ^ 3'd1;

  // Load the merge stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_response <= 1'b0;
      merge_write <= 1'b0;
      merge_read <= 1'b0;
      merge_atomic <= 1'b0;
      merge_hit <= 1'b0;
      merge_allocate <= 1'b0;
      merge_array <= 1'b0;
      merge_fill <= 1'b0;
      merge_slot_merge <= 1'b0;
    end else begin
      merge_valid <= data_valid;
      merge_response <= data_response;
      merge_write <= data_write;
      merge_read <= data_read;
      merge_atomic <= data_atomic;
      merge_hit <= data_hit;
      merge_allocate <= data_allocate;
      merge_array <= data_array;
      merge_fill <= data_fill;
      merge_slot_merge <= data_slot_merge;
    end
  end

  // Take the forwarded line in place of the SRAM output
  always_ff @(posedge clk) begin
    merge_opcode <= data_opcode;
    merge_slot <= data_slot;
    merge_row <= data_row;
    merge_index <= data_index;
    merge_line <= data_forward ? write_line : sram_line;
    merge_mask <= data_forward ? write_mask : sram_mask;
    merge_word <= operand_word;
    merge_operand <= read_data[WORD_W*operand_word +: WORD_W];
    merge_swap <= read_data[WORD_W*swap_word +: WORD_W];
  end

  // Merge stage

  wcc_bank_merge u_merge (
    .old_line        (merge_line),
    .old_mask        (merge_mask),
    .data            (read_data),
    .be              (read_be),
    .opcode          (merge_opcode),
    .is_write        (merge_write),
    .is_read         (merge_read),
    .is_atomic       (merge_atomic),
    .hit             (merge_hit),
    .allocate        (merge_allocate),
    .word            (merge_word),
    .operand         (merge_operand),
    .swap_value      (merge_swap),
    .line            (merged_line),
    .mask            (merged_mask),
    .changed         (merged_changed),
    .response_status (merged_status),
    .response_data   (merged_response_data),
    .response_mask   (merged_response_mask)
  );

  // Register the merged line for write-back and forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= merge_array & merged_changed;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= merge_row;
    write_line <= merged_line;
    write_mask <= merged_mask;
  end

  // Responses

  // Push a merge result or a halted answer
  // Halted answers wait for an empty pipeline, so they never meet a merge result.
  assign push = merge_response | pop_halted;
  assign push_tag = pop_halted ? head_tag : read_tag;
  assign push_status = pop_halted ? ST_HALTED : merged_status;

  wcc_bank_response #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .push        (push),
    .push_data   (merged_response_data),
    .push_mask   (merged_response_mask),
    .push_tag    (push_tag),
    .push_status (push_status),
    .space       (response_space),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_mask    (rsp_mask),
    .rsp_tag     (rsp_tag),
    .rsp_status  (rsp_status)
  );

  // Status

  // Report an empty bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_empty <= 1'b1;
    end else begin
      ctrl_empty <= ~slots_busy & staged_empty;
    end
  end

endmodule
