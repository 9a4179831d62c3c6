// Write-combining cache testbench

module wcc_tb;

  import wcc_pkg::*;
  import wcc_env_pkg::*;

  real     period_ns;
  wcc_env  env;

  wcc_ports ports ();

  // design outputs
  logic                  host_req_ready;
  logic                  host_rsp_valid;
  logic [LINE_W-1:0]     host_rsp_data;
  logic [MASK_W-1:0]     host_rsp_mask;
  logic [HTAG_W-1:0]     host_rsp_tag;
  logic [STATUS_W-1:0]   host_rsp_status;
  logic                  media_wr_valid;
  logic [ADDR_W-1:0]     media_wr_addr;
  logic [LINE_W-1:0]     media_wr_data;
  logic [MASK_W-1:0]     media_wr_mask;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [CHAINS-1:0]     scan_out;
  real                   apb_rise_ns;

  wcc_top dut (
    .clk             (ports.clk),
    .rst_n           (ports.rst_n),
    .host_req_valid  (ports.host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_opcode (ports.host_req_opcode),
    .host_req_addr   (ports.host_req_addr),
    .host_req_data   (ports.host_req_data),
    .host_req_be     (ports.host_req_be),
    .host_req_tag    (ports.host_req_tag),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (ports.host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_mask   (host_rsp_mask),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_status (host_rsp_status),
    .media_wr_valid  (media_wr_valid),
    .media_wr_ready  (ports.media_wr_ready),
    .media_wr_addr   (media_wr_addr),
    .media_wr_data   (media_wr_data),
    .media_wr_mask   (media_wr_mask),
    .media_busy      (ports.media_busy),
    .apb_clk         (ports.apb_clk),
    .apb_rst_n       (ports.apb_rst_n),
    .apb_paddr       (ports.apb_paddr),
    .apb_psel        (ports.apb_psel),
    .apb_penable     (ports.apb_penable),
    .apb_pwrite      (ports.apb_pwrite),
    .apb_pwdata      (ports.apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (ports.scan_en),
    .scan_mode       (ports.scan_mode),
    .scan_in         (ports.scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  // Toggle clk with a single constant delay at the specified period. The stepped wait takes several timed steps per
  // half cycle, and each step costs an evaluation of every gated clock, which doubles the run time.
  initial begin
    period_ns = CLK_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    ports.clk = 1'b0;
    if (period_ns == CLK_PERIOD_NS) begin
      forever begin
        #(CLK_PERIOD_NS / 2.0);
        ports.clk = ~ports.clk;
      end
    end else begin
      forever begin
        wait_ns(period_ns / 2.0);
        ports.clk = ~ports.clk;
      end
    end
  end

  // Note the time of each rising edge of apb_clk before the edge itself, so that no process at that time sees an older one.
  initial begin
    ports.apb_clk = 1'b0;
    #3.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      if (!ports.apb_clk) begin
        apb_rise_ns = $realtime;
      end
      ports.apb_clk = ~ports.apb_clk;
    end
  end

  // Handshake outputs must drop as soon as a reset falls
  always @(negedge ports.rst_n) begin
    #0.001;
    if (!ports.rst_n && (host_req_ready || host_rsp_valid || media_wr_valid)) begin
      env.error($sformatf("rst_n fell, but host_req_ready %0b host_rsp_valid %0b media_wr_valid %0b", host_req_ready,
                          host_rsp_valid, media_wr_valid));
    end
  end

  always @(posedge ports.apb_rst_n) begin
    if (env != null) begin
      env.apb_release_ns = $realtime;
    end
  end

  always @(negedge ports.apb_rst_n) begin
    #0.001;
    if (!ports.apb_rst_n && apb_pready) begin
      env.error("apb_rst_n fell, but apb_pready is 1");
    end
  end

  // APB driver and check
  always @(posedge ports.apb_clk) begin
    if (env != null) begin
      if (!ports.apb_rst_n && apb_pready) begin
        env.error("apb_pready is 1 while apb_rst_n is low");
      end
      env.apb_edge(apb_prdata, apb_pready, apb_pslverr);
    end
  end

  // APB read data and error move only at rising edges of apb_clk
  always @(apb_prdata or apb_pslverr) begin
    if (env != null && env.apb_outputs_watched && $realtime != apb_rise_ns) begin
      env.error($sformatf("apb_pslverr %0b apb_prdata 0x%08h changed at %0.1f ns, %0.1f ns after a rising edge of apb_clk",
                          apb_pslverr, apb_prdata, $realtime, $realtime - apb_rise_ns));
    end
  end

  // core-clock monitor and drivers
  always @(posedge ports.clk) begin
    if (env != null) begin
      env.host_req_ready = host_req_ready;
      env.host_rsp_valid = host_rsp_valid;
      env.host_rsp_data = host_rsp_data;
      env.host_rsp_mask = host_rsp_mask;
      env.host_rsp_tag = host_rsp_tag;
      env.host_rsp_status = host_rsp_status;
      env.media_wr_valid = media_wr_valid;
      env.media_wr_addr = media_wr_addr;
      env.media_wr_data = media_wr_data;
      env.media_wr_mask = media_wr_mask;
      env.clock_edge();
    end
  end

  // Stop a run that hangs
  initial begin
    longint watchdog_ns;
    watchdog_ns = 2000000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    repeat (watchdog_ns / 1000) begin
      #1000;
    end
    env.error($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    env.verdict();
  end

  initial begin
    env = new(ports);
    env.run();
  end

endmodule
