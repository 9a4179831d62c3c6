// Scan-mode core reset bench

`timescale 1ns/1ps

module scan_reset_tb;

  localparam [11:0] APB_STATUS = 12'h00C;
  localparam real RESET_NS = 40.0;
  localparam integer ACCESS_LIMIT = 8;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg         scan_mode = 1'b0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  integer       failures = 0;
  reg [8*160:1] first_failure;

  // design, with the host, media and scan inputs idle
  wcc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_req_valid  (1'b0),
    .host_req_ready  (),
    .host_req_opcode (4'd0),
    .host_req_addr   (46'd0),
    .host_req_data   (512'd0),
    .host_req_be     (64'd0),
    .host_req_tag    (10'd0),
    .host_rsp_valid  (),
    .host_rsp_ready  (1'b0),
    .host_rsp_data   (),
    .host_rsp_mask   (),
    .host_rsp_tag    (),
    .host_rsp_status (),
    .media_wr_valid  (),
    .media_wr_ready  (1'b0),
    .media_wr_addr   (),
    .media_wr_data   (),
    .media_wr_mask   (),
    .media_busy      (16'd0),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (22'd0),
    .scan_out        ()
  );

  // core clock at 850 MHz
  always #0.588 clk = ~clk;

  // APB clock at 100 MHz, offset from the core clock
  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Record a failure, keeping the first reason for the verdict.
  task fail(input [8*160:1] reason);
    begin
      $display("error at %0.3f ns: %0s", $realtime, reason);
      if (failures == 0) begin
        first_failure = reason;
      end
      failures = failures + 1;
    end
  endtask

  // Read APB_STATUS and compare CORE_RESET. With release set, rst_n rises 3 ns before the edge at which the
  // completer registers the read data, which the bypass must pass straight through.
  task read_status(input release_reset, input expected, input [8*64:1] name);
    integer cycles;
    reg     done;
    begin
      @(posedge apb_clk);
      #1.0;
      apb_paddr = APB_STATUS;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      if (release_reset) begin
        #6.0;
        rst_n = 1'b1;
        $display("%0.3f ns: rst_n high, 3 ns before the edge that registers the read data", $realtime);
      end

      // The outputs are read at the clock edge itself, since every flip-flop output trails it.
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      cycles = 1;
      done = 1'b0;
      while (!done) begin
        @(posedge apb_clk);
        cycles = cycles + 1;
        if (apb_pready === 1'b1) begin
          done = 1'b1;
        end else if (apb_pready !== 1'b0) begin
          fail({name, ": pready unknown"});
          done = 1'b1;
        end else if (cycles >= ACCESS_LIMIT) begin
          fail({name, ": pready never rose"});
          done = 1'b1;
        end
      end

      // check the completed access
      $display("%0.3f ns: %0s read 0x%08h, pslverr %b, after %0d cycles", $realtime, name, apb_prdata, apb_pslverr,
               cycles);
      if (apb_pready === 1'b1) begin
        if (^{apb_prdata, apb_pslverr} === 1'bx) begin
          fail({name, ": prdata or pslverr unknown"});
        end else if (apb_pslverr) begin
          fail({name, ": pslverr set"});
        end else if (apb_prdata[0] !== expected) begin
          fail({name, expected ? ": CORE_RESET is 0, expected 1" : ": CORE_RESET is 1, expected 0"});
        end
      end
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // sequence
  initial begin
    $display("%0.3f ns: rst_n and apb_rst_n low, scan_mode 0", $realtime);
    #(RESET_NS);

    // release the APB reset alone
    @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    $display("%0.3f ns: apb_rst_n high", $realtime);
    repeat (4) @(posedge apb_clk);

    // enter scan mode during the core reset
    #1.0;
    scan_mode = 1'b1;
    $display("%0.3f ns: scan_mode 1 with rst_n low", $realtime);
    repeat (2) @(posedge clk);
    read_status(1'b0, 1'b1, "APB_STATUS during core reset in scan mode");

    // release the core reset inside a read
    #(RESET_NS);
    read_status(1'b1, 1'b0, "APB_STATUS with rst_n released in scan mode");

    // leave scan mode during a core reset
    repeat (4) @(posedge apb_clk);
    #2.0;
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low", $realtime);
    #1.176;
    scan_mode = 1'b0;
    $display("%0.3f ns: scan_mode 0", $realtime);
    read_status(1'b0, 1'b1, "APB_STATUS during core reset in functional mode");
    #(RESET_NS);
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n high", $realtime);
    repeat (4) @(posedge apb_clk);
    read_status(1'b0, 1'b0, "APB_STATUS after leaving scan mode");

    // verdict
    if (failures == 0) begin
      $display("SCAN RESET PASSED");
    end else begin
      $display("SCAN RESET FAILED: %0s", first_failure);
    end
    $finish;
  end

  // stop a hung sequence
  initial begin
    #2000.0;
    $display("SCAN RESET FAILED: sequence still running at %0.3f ns", $realtime);
    $finish;
  end

endmodule
