// Media staging buffer

module wcc_staging
  import wcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // taken line
  input  logic                     taken_valid,
  input  logic [ADDR_W-1:0]        taken_addr,
  input  logic [LINE_W-1:0]        taken_data,
  input  logic [MASK_W-1:0]        taken_mask,
  input  logic [STAGED_W-1:0]      taken_index,

  // media state
  input  logic [PARTITIONS-1:0]    busy,
  input  logic                     out_valid,
  input  logic                     media_wr_ready,
  input  logic                     wear_room,

  // loads of the media register
  output logic                     load_taken,
  output logic                     load_staged,
  output logic                     pick_staged,
  output logic [ADDR_W-1:0]        staged_addr,
  output logic [LINE_W-1:0]        staged_data,
  output logic [MASK_W-1:0]        staged_mask,
  output logic [STAGED_W-1:0]      staged_index,

  // occupancy
  output logic [6:0]               free_count,
  output logic                     reads_wanted,
  output logic                     empty
);

  localparam int LINES = STAGING_LINES;
  localparam int IDX_W = 6;
  localparam int KEPT_W = ADDR_W - 4;

  logic [LINES-1:0][KEPT_W-1:0]   line_addr;
  logic [LINES-1:0][MASK_W-1:0]   line_mask;
  logic [LINES-1:0][STAGED_W-1:0] line_index;
  logic [LINES-1:0][IDX_W-1:0]   line_next;
  logic [LINES-1:0]              free_map;
  logic [LINES-1:0]              free_row;
  logic [IDX_W-1:0]              free_index;
  logic                          release_pending;
  logic [IDX_W-1:0]              release_index;
  logic [LINES-1:0]              release_row;
  logic [LINES-1:0]              keep_map;
  logic [LINES-1:0]              after_map;
  logic [LINES-1:0]              keep_first;
  logic [LINES-1:0]              after_first;
  logic [IDX_W-1:0]              keep_index;
  logic [IDX_W-1:0]              after_index;

  logic [PARTITIONS-1:0][IDX_W-1:0] head;
  logic [PARTITIONS-1:0][IDX_W-1:0] tail;
  logic [PARTITIONS-1:0]         queued;

  logic [3:0]                    taken_partition;
  logic                          bypass;
  logic                          stage;
  logic [PARTITIONS-1:0]         candidate;
  logic [PARTITIONS-1:0]         grant;
  logic                          read;
  logic [3:0]                    read_partition;
  logic [IDX_W-1:0]              read_index;

  logic                          read_done;
  logic [3:0]                    read_partition_q;
  logic [IDX_W-1:0]              read_index_q;

  logic                          sram_ce;
  logic [IDX_W-1:0]              sram_addr;
  logic [KEPT_W-1:0]             kept_addr;


  // send a taken line straight out when its partition is idle and has nothing queued
  // The decision uses registers alone, so the bypass needs an empty media register.
  assign taken_partition = taken_addr[11:8];
  assign bypass = taken_valid && !read_done && !out_valid && wear_room && !queued[taken_partition] && !busy[taken_partition];
  assign stage = taken_valid && !bypass;

  // read the head of an idle partition whenever the SRAMs are free
  // The read is speculative. Its line loads at the next edge only if the media register frees by then.
  assign candidate = queued & ~busy;
  assign reads_wanted = |candidate;
  assign read = !read_done && !stage && wear_room && (|candidate);

  wcc_rr_arbiter #(
    .N     (PARTITIONS),
    .IDX_W (4)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (read),
    .grant   (grant)
  );

  always_comb begin
    read_partition = '0;
    read_index = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (grant[p]) begin
        read_partition = 4'(p);
        read_index = head[p];
      end
    end
  end

  // staging SRAMs, one write or one read per cycle
  assign sram_ce = stage || read;
  assign sram_addr = stage ? free_index : read_index;

  wcc_sram_64x256 u_sram_lo (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (stage),
    .addr  (sram_addr),
    .wdata (taken_data[LINE_W/2-1:0]),
    .rdata (staged_data[LINE_W/2-1:0])
  );

  wcc_sram_64x256 u_sram_hi (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (stage),
    .addr  (sram_addr),
    .wdata (taken_data[LINE_W-1:LINE_W/2]),
    .rdata (staged_data[LINE_W-1:LINE_W/2])
  );

  // The free row takes the taken line's fields in every cycle, as only the row's owner reads it.
  // The partition is known from the FIFO, so it is not kept.
  always_ff @(posedge clk) begin
    for (int r = 0; r < LINES; r++) begin
      if (taken_valid && free_row[r]) begin
        line_addr[r] <= {taken_addr[ADDR_W-1:12], taken_addr[7:0]};
        line_mask[r] <= taken_mask;
        line_index[r] <= taken_index;
      end
    end
  end

  // note the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_partition_q <= read_partition;
      read_index_q <= read_index;
    end
  end

  // load the read line if the media register frees and the partition stayed idle
  assign load_taken = bypass;
  assign pick_staged = read_done;
  assign load_staged = read_done && !busy[read_partition_q] && wear_room && (!out_valid || media_wr_ready);

  assign kept_addr = line_addr[read_index_q];
  assign staged_addr = {kept_addr[KEPT_W-1:8], read_partition_q, kept_addr[7:0]};
  assign staged_mask = line_mask[read_index_q];
  assign staged_index = line_index[read_index_q];

  // A loaded row returns to the free map one edge later, so the raw media inputs stay off the free-row search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= load_staged;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= read_index_q;
  end

  always_comb begin
    release_row = '0;
    release_row[release_index] = release_pending;
  end

  // find the next free row for both outcomes of this cycle, then pick one
  assign keep_map = free_map | release_row;
  assign after_map = (free_map & ~free_row) | release_row;

  wcc_first_one #(
    .N (LINES)
  ) u_keep_first (
    .bits  (keep_map),
    .first (keep_first)
  );

  wcc_first_one #(
    .N (LINES)
  ) u_after_first (
    .bits  (after_map),
    .first (after_first)
  );

  always_comb begin
    keep_index = '0;
    after_index = '0;
    for (int r = 0; r < LINES; r++) begin
      keep_index = keep_index | (IDX_W'(r) & {IDX_W{keep_first[r]}});
      after_index = after_index | (IDX_W'(r) & {IDX_W{after_first[r]}});
    end
  end

  // track free rows, with the lowest one kept ready in its own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_row <= {{(LINES-1){1'b0}}, 1'b1};
      free_index <= '0;
      free_count <= 7'(LINES);
    end else begin
      if (stage) begin
        free_map <= after_map;
        free_row <= after_first;
        free_index <= after_index;
      end else begin
        free_map <= keep_map;
        free_row <= keep_first;
        free_index <= keep_index;
      end
      free_count <= free_count - {6'd0, stage} + {6'd0, release_pending};
    end
  end

  assign empty = (free_count == 7'(LINES));

  // keep a FIFO per partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        queued[p] <= 1'b0;
      end else begin
        queued[p] <= (queued[p] && !(load_staged && (read_partition_q == 4'(p)) && (tail[p] == read_index_q))) || (stage && (taken_partition == 4'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (load_staged && (read_partition_q == 4'(p))) begin
        head[p] <= line_next[read_index_q];
      end
      if (stage && (taken_partition == 4'(p))) begin
        tail[p] <= free_index;
        if (!queued[p] || (load_staged && (read_partition_q == 4'(p)) && (tail[p] == read_index_q))) begin
          head[p] <= free_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage && queued[taken_partition]) begin
      line_next[tail[taken_partition]] <= free_index;
    end
  end

endmodule
