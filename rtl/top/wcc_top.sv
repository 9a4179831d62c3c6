// Write-combining cache top level

module wcc_top
  import wcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // host requests
  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic [OP_W-1:0]       host_req_opcode,
  input  logic [ADDR_W-1:0]     host_req_addr,
  input  logic [LINE_W-1:0]     host_req_data,
  input  logic [MASK_W-1:0]     host_req_be,
  input  logic [HTAG_W-1:0]     host_req_tag,

  // host responses
  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [LINE_W-1:0]     host_rsp_data,
  output logic [MASK_W-1:0]     host_rsp_mask,
  output logic [HTAG_W-1:0]     host_rsp_tag,
  output logic [STATUS_W-1:0]   host_rsp_status,

  // media writes
  output logic                  media_wr_valid,
  input  logic                  media_wr_ready,
  output logic [ADDR_W-1:0]     media_wr_addr,
  output logic [LINE_W-1:0]     media_wr_data,
  output logic [MASK_W-1:0]     media_wr_mask,
  input  logic [PARTITIONS-1:0] media_busy,

  // APB
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // resets
  logic core_rst_n;
  logic apb_sync_rst_n;
  logic core_up_apb;

  // router and wear table
  logic                              router_ready;
  logic                              init_done;
  logic                              pause;
  logic [BANKS-1:0]                  req_valid;
  logic [OP_W-1:0]                   req_opcode;
  logic [BANK_ADDR_W-1:0]            req_addr;
  logic [LINE_W-1:0]                 req_data;
  logic [MASK_W-1:0]                 req_be;
  logic [HTAG_W-1:0]                 req_tag;
  logic [WEAR_W-1:0]                 req_wear;
  logic [BANKS-1:0]                  req_credit;
  logic                              lookup_valid;
  logic [REGION_W-1:0]               lookup_region;
  logic                              answer_valid;
  logic [HTAG_W-1:0]                 answer_tag;
  logic [STATUS_W-1:0]               answer_status;
  logic                              answer_pop;
  logic                              wear_room;
  logic                              wear_clear_done;

  // responses
  logic [BANKS-1:0]                  bank_rsp_valid;
  logic [BANKS-1:0]                  bank_rsp_ready;
  logic [BANKS-1:0][LINE_W-1:0]      bank_rsp_data;
  logic [BANKS-1:0][MASK_W-1:0]      bank_rsp_mask;
  logic [BANKS-1:0][HTAG_W-1:0]      bank_rsp_tag;
  logic [BANKS-1:0][STATUS_W-1:0]    bank_rsp_status;
  logic                              rsp_valid;
  logic                              host_halted;

  // evictions and media
  logic [BANKS-1:0]                  evict_valid;
  logic [BANKS-1:0]                  evict_ready;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] evict_addr;
  logic [BANKS-1:0][LINE_W-1:0]      evict_data;
  logic [BANKS-1:0][MASK_W-1:0]      evict_mask;
  logic [BANKS-1:0][STAGED_W-1:0]    evict_index;
  logic                              taken_valid;
  logic [ADDR_W-1:0]                 taken_addr;
  logic [LINE_W-1:0]                 taken_data;
  logic [MASK_W-1:0]                 taken_mask;
  logic [STAGED_W-1:0]               taken_index;
  logic [6:0]                        free_count;
  logic                              reads_wanted;
  logic                              staging_empty;
  logic                              load_taken;
  logic                              load_staged;
  logic                              pick_staged;
  logic [ADDR_W-1:0]                 staged_addr;
  logic [LINE_W-1:0]                 staged_data;
  logic [MASK_W-1:0]                 staged_mask;
  logic [STAGED_W-1:0]               staged_index;
  logic                              out_valid;
  logic [PARTITIONS-1:0]             busy;
  logic [BANKS-1:0]                  release_valid;
  logic [STAGED_W-1:0]               release_index;
  logic                              wear_valid;
  logic [REGION_W-1:0]               wear_region;

  // link at the bank pins, through the channel stages for the outer banks
  logic [BANKS-1:0]                  pin_req_valid;
  logic [BANKS-1:0][OP_W-1:0]        pin_req_opcode;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] pin_req_addr;
  logic [BANKS-1:0][LINE_W-1:0]      pin_req_data;
  logic [BANKS-1:0][MASK_W-1:0]      pin_req_be;
  logic [BANKS-1:0][HTAG_W-1:0]      pin_req_tag;
  logic [BANKS-1:0][WEAR_W-1:0]      pin_req_wear;
  logic [BANKS-1:0]                  pin_req_credit;
  logic [BANKS-1:0]                  pin_rsp_valid;
  logic [BANKS-1:0]                  pin_rsp_ready;
  logic [BANKS-1:0][LINE_W-1:0]      pin_rsp_data;
  logic [BANKS-1:0][MASK_W-1:0]      pin_rsp_mask;
  logic [BANKS-1:0][HTAG_W-1:0]      pin_rsp_tag;
  logic [BANKS-1:0][STATUS_W-1:0]    pin_rsp_status;
  logic [BANKS-1:0]                  pin_evict_valid;
  logic [BANKS-1:0]                  pin_evict_ready;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] pin_evict_addr;
  logic [BANKS-1:0][LINE_W-1:0]      pin_evict_data;
  logic [BANKS-1:0][MASK_W-1:0]      pin_evict_mask;
  logic [BANKS-1:0][STAGED_W-1:0]    pin_evict_index;

  // control and registers
  logic                              halt;
  logic                              sweep;
  logic                              warn;
  logic                              pf_latched;
  logic                              flushing;
  logic                              flush_done;
  logic                              flush_cmd;
  logic                              resume_cmd;
  logic [1:0]                        age_shift;
  logic [1:0]                        wear_shift;
  logic [7:0]                        busy_penalty;
  logic [BANKS-1:0]                  bank_ready;
  logic [BANKS-1:0]                  bank_swept;
  logic [BANKS-1:0]                  bank_empty;
  logic                              cross_req;
  logic [2:0]                        cross_index;
  logic                              cross_write;
  logic [11:0]                       cross_wdata;
  logic                              cross_ack;
  logic [31:0]                       cross_rdata;
  logic                              apb_ready;
  logic                              sensor_en;
  logic [3:0]                        sensor_trim;
  logic [7:0]                        sensor_level;
  logic                              sensor_warn;

  // synchronize the resets
  wcc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  wcc_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_sync_rst_n)
  );

  // The APB side sees the core reset through a two flip-flop synchronizer, at its start and at its end, so no APB
  // register or output follows rst_n between apb_clk edges. The APB reset leaves the copy alone, so that a core
  // register can be accessed right after an APB reset alone.
  wcc_sync2 u_core_reset_apb (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up_apb)
  );

  // open intake once the banks and the wear table are cleared
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= wear_clear_done && (&bank_ready);
    end
  end

  // Handshakes drop with the raw reset, so no transfer is taken at the edge after it falls.
  assign host_req_ready = router_ready && rst_n;
  assign host_rsp_valid = rsp_valid && rst_n;
  assign media_wr_valid = out_valid && rst_n;
  assign apb_pready = apb_ready && apb_rst_n;

  // request router
  wcc_router u_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (router_ready),
    .host_req_opcode (host_req_opcode),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_be     (host_req_be),
    .host_req_tag    (host_req_tag),
    .init_done       (init_done),
    .halt            (halt),
    .pause           (pause),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_be          (req_be),
    .req_tag         (req_tag),
    .req_credit      (req_credit),
    .lookup_valid    (lookup_valid),
    .lookup_region   (lookup_region),
    .answer_valid    (answer_valid),
    .answer_tag      (answer_tag),
    .answer_status   (answer_status),
    .answer_pop      (answer_pop)
  );

  // wear table
  wcc_wear_table u_wear (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .lookup_valid  (lookup_valid),
    .lookup_region (lookup_region),
    .req_wear      (req_wear),
    .inc_valid     (wear_valid),
    .inc_region    (wear_region),
    .line_pending  (out_valid),
    .room          (wear_room),
    .pause         (pause),
    .clear_done    (wear_clear_done)
  );

  // response arbiter
  wcc_rsp_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_ready  (bank_rsp_ready),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_mask   (bank_rsp_mask),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_status (bank_rsp_status),
    .answer_valid    (answer_valid),
    .answer_tag      (answer_tag),
    .answer_status   (answer_status),
    .answer_pop      (answer_pop),
    .host_rsp_valid  (rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_mask   (host_rsp_mask),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_status (host_rsp_status),
    .halted_sent     (host_halted)
  );

  // eviction scheduler
  wcc_evict_sched u_evict (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_addr   (evict_addr),
    .evict_data   (evict_data),
    .evict_mask   (evict_mask),
    .evict_index  (evict_index),
    .free_count   (free_count),
    .reads_wanted (reads_wanted),
    .taken_valid  (taken_valid),
    .taken_addr   (taken_addr),
    .taken_data   (taken_data),
    .taken_mask   (taken_mask),
    .taken_index  (taken_index)
  );

  // staging buffer
  wcc_staging u_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .taken_valid    (taken_valid),
    .taken_addr     (taken_addr),
    .taken_data     (taken_data),
    .taken_mask     (taken_mask),
    .taken_index    (taken_index),
    .busy           (busy),
    .out_valid      (out_valid),
    .wear_room      (wear_room),
    .load_taken     (load_taken),
    .load_staged    (load_staged),
    .pick_staged    (pick_staged),
    .staged_addr    (staged_addr),
    .staged_data    (staged_data),
    .staged_mask    (staged_mask),
    .staged_index   (staged_index),
    .free_count     (free_count),
    .reads_wanted   (reads_wanted),
    .empty          (staging_empty)
  );

  // media port
  wcc_media_port u_media (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .load_taken      (load_taken),
    .taken_addr      (taken_addr),
    .taken_data      (taken_data),
    .taken_mask      (taken_mask),
    .taken_index     (taken_index),
    .load_staged     (load_staged),
    .pick_staged     (pick_staged),
    .staged_addr     (staged_addr),
    .staged_data     (staged_data),
    .staged_mask     (staged_mask),
    .staged_index    (staged_index),
    .out_valid       (out_valid),
    .media_wr_ready  (media_wr_ready),
    .media_wr_addr   (media_wr_addr),
    .media_wr_data   (media_wr_data),
    .media_wr_mask   (media_wr_mask),
    .media_busy      (media_busy),
    .busy            (busy),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .wear_valid      (wear_valid),
    .wear_region     (wear_region)
  );

  // halt and flush
  wcc_flush_ctrl u_flush (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sensor_warn   (sensor_warn),
    .flush_cmd     (flush_cmd),
    .resume_cmd    (resume_cmd),
    .init_done     (init_done),
    .bank_swept    (bank_swept),
    .bank_empty    (bank_empty),
    .staging_empty (staging_empty),
    .taken_valid   (taken_valid),
    .out_valid     (out_valid),
    .halt          (halt),
    .sweep         (sweep),
    .warn          (warn),
    .pf_latched    (pf_latched),
    .flushing      (flushing),
    .flush_done    (flush_done)
  );

  // core-domain registers
  wcc_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .cross_req      (cross_req),
    .cross_index    (cross_index),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .flush_cmd      (flush_cmd),
    .resume_cmd     (resume_cmd),
    .age_shift      (age_shift),
    .wear_shift     (wear_shift),
    .busy_penalty   (busy_penalty),
    .init_done      (init_done),
    .halted         (halt),
    .flushing       (flushing),
    .flush_done     (flush_done),
    .pf_latched     (pf_latched),
    .warn           (warn),
    .media_accepted (wear_valid),
    .host_halted    (host_halted)
  );

  // APB slave
  wcc_apb_regs u_apb_regs (
    .clk          (apb_clk),
    .rst_n        (apb_sync_rst_n),
    .core_reset   (!core_up_apb),
    .scan_mode    (scan_mode),
    .paddr        (apb_paddr),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_ready),
    .pslverr      (apb_pslverr),
    .cross_req    (cross_req),
    .cross_index  (cross_index),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .sensor_en    (sensor_en),
    .sensor_trim  (sensor_trim),
    .sensor_level (sensor_level)
  );

  // power-fail sensor
  power_fail_sensor u_sensor (
    .clk   (apb_clk),
    .en    (sensor_en),
    .trim  (sensor_trim),
    .level (sensor_level),
    .warn  (sensor_warn)
  );

  // inner banks, straight to the top region
  for (genvar b = 1; b < BANKS - 1; b++) begin : g_inner
    assign pin_req_valid[b] = req_valid[b];
    assign pin_req_opcode[b] = req_opcode;
    assign pin_req_addr[b] = req_addr;
    assign pin_req_data[b] = req_data;
    assign pin_req_be[b] = req_be;
    assign pin_req_tag[b] = req_tag;
    assign pin_req_wear[b] = req_wear;
    assign req_credit[b] = pin_req_credit[b];
    assign bank_rsp_valid[b] = pin_rsp_valid[b];
    assign pin_rsp_ready[b] = bank_rsp_ready[b];
    assign bank_rsp_data[b] = pin_rsp_data[b];
    assign bank_rsp_mask[b] = pin_rsp_mask[b];
    assign bank_rsp_tag[b] = pin_rsp_tag[b];
    assign bank_rsp_status[b] = pin_rsp_status[b];
    assign evict_valid[b] = pin_evict_valid[b];
    assign pin_evict_ready[b] = evict_ready[b];
    assign evict_addr[b] = pin_evict_addr[b];
    assign evict_data[b] = pin_evict_data[b];
    assign evict_mask[b] = pin_evict_mask[b];
    assign evict_index[b] = pin_evict_index[b];
  end

  // Retime the outer banks' links in the channels beside them, because their buses cross the inner banks.
  wcc_channel_link u_channel0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .req_valid        (req_valid[0]),
    .req_opcode       (req_opcode),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_be           (req_be),
    .req_tag          (req_tag),
    .req_wear         (req_wear),
    .req_credit       (req_credit[0]),
    .bank_req_valid   (pin_req_valid[0]),
    .bank_req_opcode  (pin_req_opcode[0]),
    .bank_req_addr    (pin_req_addr[0]),
    .bank_req_data    (pin_req_data[0]),
    .bank_req_be      (pin_req_be[0]),
    .bank_req_tag     (pin_req_tag[0]),
    .bank_req_wear    (pin_req_wear[0]),
    .bank_req_credit  (pin_req_credit[0]),
    .bank_rsp_valid   (pin_rsp_valid[0]),
    .bank_rsp_ready   (pin_rsp_ready[0]),
    .bank_rsp_data    (pin_rsp_data[0]),
    .bank_rsp_mask    (pin_rsp_mask[0]),
    .bank_rsp_tag     (pin_rsp_tag[0]),
    .bank_rsp_status  (pin_rsp_status[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_ready        (bank_rsp_ready[0]),
    .rsp_data         (bank_rsp_data[0]),
    .rsp_mask         (bank_rsp_mask[0]),
    .rsp_tag          (bank_rsp_tag[0]),
    .rsp_status       (bank_rsp_status[0]),
    .bank_evict_valid (pin_evict_valid[0]),
    .bank_evict_ready (pin_evict_ready[0]),
    .bank_evict_addr  (pin_evict_addr[0]),
    .bank_evict_data  (pin_evict_data[0]),
    .bank_evict_mask  (pin_evict_mask[0]),
    .bank_evict_index (pin_evict_index[0]),
    .evict_valid      (evict_valid[0]),
    .evict_ready      (evict_ready[0]),
    .evict_addr       (evict_addr[0]),
    .evict_data       (evict_data[0]),
    .evict_mask       (evict_mask[0]),
    .evict_index      (evict_index[0])
  );

  wcc_channel_link u_channel3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .req_valid        (req_valid[3]),
    .req_opcode       (req_opcode),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_be           (req_be),
    .req_tag          (req_tag),
    .req_wear         (req_wear),
    .req_credit       (req_credit[3]),
    .bank_req_valid   (pin_req_valid[3]),
    .bank_req_opcode  (pin_req_opcode[3]),
    .bank_req_addr    (pin_req_addr[3]),
    .bank_req_data    (pin_req_data[3]),
    .bank_req_be      (pin_req_be[3]),
    .bank_req_tag     (pin_req_tag[3]),
    .bank_req_wear    (pin_req_wear[3]),
    .bank_req_credit  (pin_req_credit[3]),
    .bank_rsp_valid   (pin_rsp_valid[3]),
    .bank_rsp_ready   (pin_rsp_ready[3]),
    .bank_rsp_data    (pin_rsp_data[3]),
    .bank_rsp_mask    (pin_rsp_mask[3]),
    .bank_rsp_tag     (pin_rsp_tag[3]),
    .bank_rsp_status  (pin_rsp_status[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_ready        (bank_rsp_ready[3]),
    .rsp_data         (bank_rsp_data[3]),
    .rsp_mask         (bank_rsp_mask[3]),
    .rsp_tag          (bank_rsp_tag[3]),
    .rsp_status       (bank_rsp_status[3]),
    .bank_evict_valid (pin_evict_valid[3]),
    .bank_evict_ready (pin_evict_ready[3]),
    .bank_evict_addr  (pin_evict_addr[3]),
    .bank_evict_data  (pin_evict_data[3]),
    .bank_evict_mask  (pin_evict_mask[3]),
    .bank_evict_index (pin_evict_index[3]),
    .evict_valid      (evict_valid[3]),
    .evict_ready      (evict_ready[3]),
    .evict_addr       (evict_addr[3]),
    .evict_data       (evict_data[3]),
    .evict_mask       (evict_mask[3]),
    .evict_index      (evict_index[3])
  );

  // banks
  wcc_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (pin_req_valid[0]),
    .req_opcode        (pin_req_opcode[0]),
    .req_addr          (pin_req_addr[0]),
    .req_data          (pin_req_data[0]),
    .req_be            (pin_req_be[0]),
    .req_tag           (pin_req_tag[0]),
    .req_wear          (pin_req_wear[0]),
    .req_credit        (pin_req_credit[0]),
    .rsp_valid         (pin_rsp_valid[0]),
    .rsp_ready         (pin_rsp_ready[0]),
    .rsp_data          (pin_rsp_data[0]),
    .rsp_mask          (pin_rsp_mask[0]),
    .rsp_tag           (pin_rsp_tag[0]),
    .rsp_status        (pin_rsp_status[0]),
    .evict_valid       (pin_evict_valid[0]),
    .evict_ready       (pin_evict_ready[0]),
    .evict_addr        (pin_evict_addr[0]),
    .evict_data        (pin_evict_data[0]),
    .evict_mask        (pin_evict_mask[0]),
    .evict_index       (pin_evict_index[0]),
    .release_valid     (release_valid[0]),
    .release_index     (release_index),
    .ctrl_halt         (halt),
    .ctrl_sweep        (sweep),
    .ctrl_busy         (busy),
    .ctrl_age_shift    (age_shift),
    .ctrl_wear_shift   (wear_shift),
    .ctrl_busy_penalty (busy_penalty),
    .ctrl_ready        (bank_ready[0]),
    .ctrl_swept        (bank_swept[0]),
    .ctrl_empty        (bank_empty[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  wcc_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (pin_req_valid[1]),
    .req_opcode        (pin_req_opcode[1]),
    .req_addr          (pin_req_addr[1]),
    .req_data          (pin_req_data[1]),
    .req_be            (pin_req_be[1]),
    .req_tag           (pin_req_tag[1]),
    .req_wear          (pin_req_wear[1]),
    .req_credit        (pin_req_credit[1]),
    .rsp_valid         (pin_rsp_valid[1]),
    .rsp_ready         (pin_rsp_ready[1]),
    .rsp_data          (pin_rsp_data[1]),
    .rsp_mask          (pin_rsp_mask[1]),
    .rsp_tag           (pin_rsp_tag[1]),
    .rsp_status        (pin_rsp_status[1]),
    .evict_valid       (pin_evict_valid[1]),
    .evict_ready       (pin_evict_ready[1]),
    .evict_addr        (pin_evict_addr[1]),
    .evict_data        (pin_evict_data[1]),
    .evict_mask        (pin_evict_mask[1]),
    .evict_index       (pin_evict_index[1]),
    .release_valid     (release_valid[1]),
    .release_index     (release_index),
    .ctrl_halt         (halt),
    .ctrl_sweep        (sweep),
    .ctrl_busy         (busy),
    .ctrl_age_shift    (age_shift),
    .ctrl_wear_shift   (wear_shift),
    .ctrl_busy_penalty (busy_penalty),
    .ctrl_ready        (bank_ready[1]),
    .ctrl_swept        (bank_swept[1]),
    .ctrl_empty        (bank_empty[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  wcc_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (pin_req_valid[2]),
    .req_opcode        (pin_req_opcode[2]),
    .req_addr          (pin_req_addr[2]),
    .req_data          (pin_req_data[2]),
    .req_be            (pin_req_be[2]),
    .req_tag           (pin_req_tag[2]),
    .req_wear          (pin_req_wear[2]),
    .req_credit        (pin_req_credit[2]),
    .rsp_valid         (pin_rsp_valid[2]),
    .rsp_ready         (pin_rsp_ready[2]),
    .rsp_data          (pin_rsp_data[2]),
    .rsp_mask          (pin_rsp_mask[2]),
    .rsp_tag           (pin_rsp_tag[2]),
    .rsp_status        (pin_rsp_status[2]),
    .evict_valid       (pin_evict_valid[2]),
    .evict_ready       (pin_evict_ready[2]),
    .evict_addr        (pin_evict_addr[2]),
    .evict_data        (pin_evict_data[2]),
    .evict_mask        (pin_evict_mask[2]),
    .evict_index       (pin_evict_index[2]),
    .release_valid     (release_valid[2]),
    .release_index     (release_index),
    .ctrl_halt         (halt),
    .ctrl_sweep        (sweep),
    .ctrl_busy         (busy),
    .ctrl_age_shift    (age_shift),
    .ctrl_wear_shift   (wear_shift),
    .ctrl_busy_penalty (busy_penalty),
    .ctrl_ready        (bank_ready[2]),
    .ctrl_swept        (bank_swept[2]),
    .ctrl_empty        (bank_empty[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  wcc_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (pin_req_valid[3]),
    .req_opcode        (pin_req_opcode[3]),
    .req_addr          (pin_req_addr[3]),
    .req_data          (pin_req_data[3]),
    .req_be            (pin_req_be[3]),
    .req_tag           (pin_req_tag[3]),
    .req_wear          (pin_req_wear[3]),
    .req_credit        (pin_req_credit[3]),
    .rsp_valid         (pin_rsp_valid[3]),
    .rsp_ready         (pin_rsp_ready[3]),
    .rsp_data          (pin_rsp_data[3]),
    .rsp_mask          (pin_rsp_mask[3]),
    .rsp_tag           (pin_rsp_tag[3]),
    .rsp_status        (pin_rsp_status[3]),
    .evict_valid       (pin_evict_valid[3]),
    .evict_ready       (pin_evict_ready[3]),
    .evict_addr        (pin_evict_addr[3]),
    .evict_data        (pin_evict_data[3]),
    .evict_mask        (pin_evict_mask[3]),
    .evict_index       (pin_evict_index[3]),
    .release_valid     (release_valid[3]),
    .release_index     (release_index),
    .ctrl_halt         (halt),
    .ctrl_sweep        (sweep),
    .ctrl_busy         (busy),
    .ctrl_age_shift    (age_shift),
    .ctrl_wear_shift   (wear_shift),
    .ctrl_busy_penalty (busy_penalty),
    .ctrl_ready        (bank_ready[3]),
    .ctrl_swept        (bank_swept[3]),
    .ctrl_empty        (bank_empty[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The top's own chains are stitched in the flow, so their outputs are tied here.
  assign scan_out[CHAINS-1:BANKS*BANK_CHAINS] = '0;

endmodule
