// APB slave and register crossing

module wcc_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        core_reset,

  // APB completer
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // crossing to the core domain
  output logic        cross_req,
  output logic [2:0]  cross_index,
  output logic        cross_write,
  output logic [11:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,

  // sensor
  output logic        sensor_en,
  output logic [3:0]  sensor_trim,
  input  logic [7:0]  sensor_level
);

  localparam logic [31:0] ID_VALUE = 32'h5743_4301;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] read_data;
  logic        error;
  logic        ack_sync;
  logic [7:0]  level;
  logic        is_apb;
  logic        is_core;
  logic [31:0] apb_value;
  logic        write_sensor;
  logic        cross_clk;

  // synchronize the acknowledge
  wcc_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // sample the sensor level every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= sensor_level;
    end
  end

  // decode the address
  always_comb begin
    is_apb = 1'b1;
    apb_value = '0;
    case (paddr)
      12'h000: apb_value = ID_VALUE;
      12'h004: apb_value = {24'd0, sensor_trim, 3'd0, sensor_en};
      12'h008: apb_value = {24'd0, level};
      12'h00C: apb_value = {31'd0, core_reset};
      default: is_apb = 1'b0;
    endcase
  end

  assign is_core = (paddr == 12'h100) || (paddr == 12'h104) || (paddr == 12'h108) || (paddr == 12'h10C) || (paddr == 12'h110);

  // run one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      pready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      write_sensor <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (is_core && !core_reset) begin
              cross_req <= !ack_sync;
              if (ack_sync) begin
                state <= WAIT_FREE;
              end else begin
                state <= WAIT_ACK;
              end
            end else begin
              pready <= 1'b1;
              error <= !is_apb;
              read_data <= (is_apb && !pwrite) ? apb_value : 32'd0;
              write_sensor <= pwrite && (paddr == 12'h004);
              state <= DONE;
            end
          end
        end
        WAIT_FREE: begin
          if (core_reset) begin
            pready <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
            state <= DONE;
          end else if (!ack_sync) begin
            cross_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (core_reset) begin
            cross_req <= 1'b0;
            pready <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
            state <= DONE;
          end else if (ack_sync) begin
            cross_req <= 1'b0;
            pready <= 1'b1;
            error <= 1'b0;
            read_data <= cross_write ? 32'd0 : cross_rdata;
            state <= DONE;
          end
        end
        default: begin
          pready <= 1'b0;
          error <= 1'b0;
          write_sensor <= 1'b0;
          state <= IDLE;
        end
      endcase
      // No request stays up while the core is in reset.
      if (core_reset) begin
        cross_req <= 1'b0;
      end
    end
  end

  // The outputs come from registers only. core_reset is the synchronized copy, so an access sees it change only at
  // apb_clk edges.
  assign pslverr = error;
  assign prdata = read_data;

  // Index, write flag and data stay put while the request is up, because the core samples them after its synchronizer.
  // Only the written fields of CTRL and WEIGHTS cross.
  wcc_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      ((state == IDLE) && psel),
    .test_enable (scan_mode),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_index <= paddr[4:2];
    cross_write <= pwrite;
    cross_wdata <= {pwdata[15:8], pwdata[5:4], pwdata[1:0]};
  end

  // write the sensor control at the end of the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_en <= 1'b1;
      sensor_trim <= 4'd8;
    end else if ((state == DONE) && write_sensor && psel && penable) begin
      sensor_en <= pwdata[0];
      sensor_trim <= pwdata[7:4];
    end
  end

endmodule
