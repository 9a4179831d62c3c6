// Scan-mode core reset bench

`timescale 1ns/1ps

module scan_reset_tb;

  localparam [11:0] APB_STATUS = 12'h00C;
  localparam real RESET_NS = 40.0;
  localparam integer ACCESS_LIMIT = 8;

  // CORE_RESET changes at the second apb_clk edge after rst_n, and a read registers it at the edge after that. So
  // the data registered at the first two edges after a change holds the old value, and from the third on the new.
  localparam integer CORE_RESET_EDGES = 2;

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

  // Drive the setup phase of an APB_STATUS read.
  task setup_read;
    begin
      apb_paddr = APB_STATUS;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
    end
  endtask

  // Finish a read whose setup phase is on the bus and compare CORE_RESET. The next apb_clk edge registers the read
  // data. The bus is left in the access phase.
  task finish_read(input expected, input [8*96:1] name);
    integer cycles;
    reg     done;
    begin
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      cycles = 1;
      done = 1'b0;

      // The outputs are read at the clock edge itself, since every flip-flop output trails it.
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
    end
  endtask

  // Read APB_STATUS once, well away from any change of rst_n.
  task read_status(input expected, input [8*96:1] name);
    begin
      @(posedge apb_clk);
      #1.0;
      setup_read;
      finish_read(expected, name);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Move rst_n to level in the middle of an apb_clk cycle and read APB_STATUS in two back-to-back reads, whose data
  // is registered at the first_edge-th and the (first_edge + 2)-th rising edge after the change.
  task step_reset(input level, input integer first_edge, input [8*48:1] name);
    reg [8*96:1] label;
    integer      edge_count;
    begin
      @(posedge apb_clk);
      #1.0;
      if (first_edge == 1) begin
        setup_read;
      end
      #4.0;
      rst_n = level;
      $display("%0.3f ns: %0s, 5 ns before an apb_clk edge", $realtime, name);

      // reach the setup phase of the first read
      if (first_edge > 1) begin
        repeat (first_edge - 1) @(posedge apb_clk);
        #1.0;
        setup_read;
      end

      // read twice, going from the access phase of the first straight to the setup phase of the second
      for (edge_count = first_edge; edge_count <= first_edge + 2; edge_count = edge_count + 2) begin
        $sformat(label, "APB_STATUS with %0s, data registered at edge %0d", name, edge_count);
        finish_read(edge_count > CORE_RESET_EDGES ? !level : level, label);
        #1.0;
        if (edge_count == first_edge) begin
          setup_read;
        end
      end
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
    read_status(1'b1, "APB_STATUS during core reset in scan mode");

    // release and assert the core reset in scan mode, reading at edges 2 and 4, then at 1 and 3
    #(RESET_NS);
    step_reset(1'b1, 2, "rst_n released in scan mode");
    step_reset(1'b0, 2, "rst_n asserted in scan mode");
    step_reset(1'b1, 1, "rst_n released in scan mode");
    step_reset(1'b0, 1, "rst_n asserted in scan mode");

    // leave scan mode during the core reset
    #1.176;
    scan_mode = 1'b0;
    $display("%0.3f ns: scan_mode 0 with rst_n low", $realtime);
    read_status(1'b1, "APB_STATUS during core reset in functional mode");

    // release and assert the core reset in functional mode
    step_reset(1'b1, 2, "rst_n released in functional mode");
    step_reset(1'b0, 2, "rst_n asserted in functional mode");
    step_reset(1'b1, 1, "rst_n released in functional mode");
    step_reset(1'b0, 1, "rst_n asserted in functional mode");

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
