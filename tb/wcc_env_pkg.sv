// Testbench environment

package wcc_env_pkg;

  import wcc_pkg::*;
  import wcc_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h004;
  localparam logic [11:0] REG_SENSOR_LEVEL = 12'h008;
  localparam logic [11:0] REG_APB_STATUS = 12'h00c;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATUS = 12'h104;
  localparam logic [11:0] REG_WEIGHTS = 12'h108;
  localparam logic [11:0] REG_MEDIA_WRITES = 12'h10c;
  localparam logic [11:0] REG_HALTED_COUNT = 12'h110;

  // STATUS bits
  localparam int INIT_DONE = 0;
  localparam int HALTED = 1;
  localparam int FLUSHING = 2;
  localparam int FLUSH_DONE = 3;
  localparam int PF_LATCHED = 4;
  localparam int WARN = 5;

  // CTRL bits
  localparam logic [31:0] CTRL_FLUSH = 32'h1;
  localparam logic [31:0] CTRL_RESUME = 32'h2;

  // limits from the specification
  localparam real CLK_PERIOD_NS = 1.176;
  localparam int INIT_CYCLES = 300;
  localparam int CORE_REG_CYCLES = 12;
  localparam int ACK_CYCLES = 12;
  localparam real RST_MIN_NS = 40.0;
  localparam int RST_MIN_CYCLES = 34;
  localparam real APB_RST_MIN_NS = 30.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real ACCEPTS_MIN = 0.95;
  localparam int APB_SYNC_CYCLES = 2;
  localparam int HALT_EDGE = 4;
  localparam int ISSUE_EDGE = 5;
  localparam int INNER_ISSUE_EDGES = 3;
  localparam int OUTER_ISSUE_EDGES = 4;

  // Give up after this many errors, since later ones usually follow from the first
  localparam int MAX_ERRORS = 10;

  typedef struct {
    logic [OP_W-1:0] opcode;
    line_addr_t      addr;
    line_t           data;
    mask_t           be;
    int              delay;
  } host_op_t;

  // Wait a time known only at run time, in steps of constant delays.
  // Once any delay in the model is not a constant, this simulator evaluates combinational logic of the design too late.
  task automatic wait_ns(real ns);
    longint ps = longint'(ns * 1000.0);
    while (ps >= 1048576) begin
      #1048.576;
      ps -= 1048576;
    end
    if (ps >= 524288) begin
      #524.288;
      ps -= 524288;
    end
    if (ps >= 262144) begin
      #262.144;
      ps -= 262144;
    end
    if (ps >= 131072) begin
      #131.072;
      ps -= 131072;
    end
    if (ps >= 65536) begin
      #65.536;
      ps -= 65536;
    end
    if (ps >= 32768) begin
      #32.768;
      ps -= 32768;
    end
    if (ps >= 16384) begin
      #16.384;
      ps -= 16384;
    end
    if (ps >= 8192) begin
      #8.192;
      ps -= 8192;
    end
    if (ps >= 4096) begin
      #4.096;
      ps -= 4096;
    end
    if (ps >= 2048) begin
      #2.048;
      ps -= 2048;
    end
    if (ps >= 1024) begin
      #1.024;
      ps -= 1024;
    end
    if (ps >= 512) begin
      #0.512;
      ps -= 512;
    end
    if (ps >= 256) begin
      #0.256;
      ps -= 256;
    end
    if (ps >= 128) begin
      #0.128;
      ps -= 128;
    end
    if (ps >= 64) begin
      #0.064;
      ps -= 64;
    end
    if (ps >= 32) begin
      #0.032;
      ps -= 32;
    end
    if (ps >= 16) begin
      #0.016;
      ps -= 16;
    end
    if (ps >= 8) begin
      #0.008;
      ps -= 8;
    end
    if (ps >= 4) begin
      #0.004;
      ps -= 4;
    end
    if (ps >= 2) begin
      #0.002;
      ps -= 2;
    end
    if (ps >= 1) begin
      #0.001;
      ps -= 1;
    end
  endtask

  // one set of a directed victim case, with the ages and wear estimates that the bench expects
  typedef struct {
    int         bank;
    int         set;
    int         count;
    line_addr_t lines[WAYS];
    int         age[WAYS];
    int         wear[WAYS];
  } victim_set_t;

  // one write of a halt case, as the ports showed it
  typedef struct {
    longint              accept_cycle;
    line_t               data;
    bit                  answered;
    logic [STATUS_W-1:0] status;
    bit                  read_done;
    mask_t               read_mask;
    int                  media_writes;
    line_t               media_data;
    mask_t               media_mask;
    line_t               flushed_data;
    mask_t               flushed_mask;
  } halt_line_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_command_t;

  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    int          cycles;
    bit          aborted;
    real         done_ns;
  } apb_result_t;

  class wcc_env;

    virtual wcc_ports ports;
    real period_ns;
    real rst_len_ns;

    // scoreboard
    wcc_ref model;
    string  test_name;

    // host driver state
    longint   cycle;
    host_op_t host_queue[$];
    int       free_tags[$];
    bit       host_active;
    int       host_tag;
    int       since_accept;

    // response and media driver settings
    bit       rsp_hold;
    int       rsp_stall_percent;
    bit       media_hold;
    int       media_stall_percent;
    int       busy_mode;
    logic [PARTITIONS-1:0] busy_value;
    int       busy_min;
    int       busy_max;
    int       idle_min;
    int       idle_max;
    int       busy_left[PARTITIONS];
    int       busy_run[PARTITIONS];

    // monitor state
    bit       in_reset;
    longint   release_cycle;
    bit       ready_seen;
    longint   first_ready_cycle;
    bit       first_accept_checked;
    int       resets_seen;
    bit       rsp_prev_valid;
    bit       rsp_prev_ready;
    logic [LINE_W-1:0]   rsp_prev_data;
    logic [MASK_W-1:0]   rsp_prev_mask;
    logic [HTAG_W-1:0]   rsp_prev_tag;
    logic [STATUS_W-1:0] rsp_prev_status;
    bit       media_prev_valid;
    bit       media_prev_ready;
    logic [ADDR_W-1:0]   media_prev_addr;
    logic [LINE_W-1:0]   media_prev_data;
    logic [MASK_W-1:0]   media_prev_mask;
    logic [PARTITIONS-1:0] busy_prev;
    logic [PARTITIONS-1:0] busy_before;
    bit       warn_counting;
    int       warn_edges;
    int       warn_window_accepts;
    int       warn_halted_accepts;
    longint   last_stall_cycle;

    // statistics
    longint accept_count;
    longint stall_edges;
    longint media_count;
    bit     measure_latency;
    int     write_latency_max;
    int     read_latency_max;
    longint latency_samples;
    int     slowest_response;
    request_t last_response;
    logic [STATUS_W-1:0] last_status;
    bit     stopping;
    bit     finished;

    // accepted media writes per wear region, and READ masks that a directed case expects
    longint region_writes[int];
    mask_t  held_expect[line_addr_t];
    longint victim_tag;
    int     victims_checked;
    longint staging_tags[64];

    // writes of a halt case, by line
    halt_line_t halt_lines[line_addr_t];

    // design outputs, sampled at each rising edge of clk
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

    // APB driver
    apb_command_t apb_commands[$];
    apb_result_t  apb_results[$];
    apb_command_t apb_current;
    apb_result_t  apb_result;
    int          apb_phase;
    int          apb_cycles;
    real         apb_start_ns;
    real         apb_done_ns;
    real         apb_release_ns;

    // set while the testbench requires apb_prdata and apb_pslverr to change only at apb_clk rising edges
    bit          apb_outputs_watched;

    function new(virtual wcc_ports ports);
      this.ports = ports;
      model = new();
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      period_ns = CLK_PERIOD_NS;
      void'($value$plusargs("period_ns=%f", period_ns));
      rst_len_ns = RST_MIN_NS;
      if (RST_MIN_CYCLES * period_ns > rst_len_ns) begin
        rst_len_ns = RST_MIN_CYCLES * period_ns;
      end
      cycle = 0;
      host_queue.delete();
      free_tags.delete();
      for (int t = 0; t < (1 << HTAG_W); t++) begin
        free_tags.push_back(t);
      end
      host_active = 1'b0;
      host_tag = 0;
      since_accept = 1000;
      in_reset = 1'b1;
      release_cycle = 0;
      ready_seen = 1'b0;
      first_ready_cycle = 0;
      first_accept_checked = 1'b0;
      resets_seen = 0;
      rsp_prev_valid = 1'b0;
      rsp_prev_ready = 1'b0;
      media_prev_valid = 1'b0;
      media_prev_ready = 1'b0;
      busy_prev = '0;
      busy_before = '0;
      warn_counting = 1'b0;
      warn_edges = 0;
      warn_window_accepts = 0;
      warn_halted_accepts = 0;
      last_stall_cycle = -1;
      accept_count = 0;
      stall_edges = 0;
      media_count = 0;
      measure_latency = 1'b0;
      write_latency_max = 0;
      read_latency_max = 0;
      latency_samples = 0;
      slowest_response = 0;
      stopping = 1'b0;
      finished = 1'b0;
      victim_tag = 64'h30000;
      victims_checked = 0;
      apb_phase = 0;
      apb_start_ns = 0.0;
      apb_release_ns = -1000.0;
      apb_outputs_watched = 1'b0;
      host_req_ready = 1'b0;
      host_rsp_valid = 1'b0;
      media_wr_valid = 1'b0;
      foreach (busy_left[p]) begin
        busy_left[p] = 0;
        busy_run[p] = 0;
      end
      traffic_defaults();
      wcc_bench_pkg::sensor_warn = 1'b0;
      wcc_bench_pkg::sensor_level = 8'd0;

      // inputs at rest
      ports.host_req_valid = 1'b0;
      ports.host_req_opcode = '0;
      ports.host_req_addr = '0;
      ports.host_req_data = '0;
      ports.host_req_be = '0;
      ports.host_req_tag = '0;
      ports.host_rsp_ready = 1'b0;
      ports.media_wr_ready = 1'b0;
      ports.media_busy = '0;
      ports.apb_paddr = '0;
      ports.apb_psel = 1'b0;
      ports.apb_penable = 1'b0;
      ports.apb_pwrite = 1'b0;
      ports.apb_pwdata = '0;
      ports.scan_en = 1'b0;
      ports.scan_mode = 1'b0;
      ports.scan_in = '0;
      ports.rst_n = 1'b1;
      ports.apb_rst_n = 1'b1;
    endfunction

    // Print progress with the simulation time
    function void note(string text);
      if (finished) begin
        return;
      end
      $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endfunction

    function void error(string text);
      if (finished) begin
        return;
      end
      model.error(text);
    endfunction

    // Close the run with its verdict
    function void verdict();
      if (finished) begin
        return;
      end
      $display("[%0.1f ns] %s: %0d accepted, %0d answered (OK %0d, ABSENT %0d, HALTED %0d, ERROR %0d), %0d media writes, %0d media bytes and %0d flushed bytes checked",
               $realtime, test_name, accept_count, model.responses, model.status_count[0], model.status_count[1],
               model.status_count[2], model.status_count[3], media_count, model.media_bytes_checked, model.flush_bytes_checked);
      if (model.media_checks_dropped > 0) begin
        $display("[%0.1f ns] %s: %0d media writes left unchecked because a core reset discarded the requests they could hold",
                 $realtime, test_name, model.media_checks_dropped);
      end
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, first: %s", model.errors, model.first_error);
      end
      finished = 1'b1;
      $finish;
    endfunction

    // Random stimulus
    function line_t random_line();
      line_t value;
      for (int i = 0; i < LINE_W / 32; i++) begin
        value[32*i +: 32] = $urandom;
      end
      return value;
    endfunction

    function mask_t random_be();
      mask_t be;
      case ($urandom_range(0, 4))
        0: be = '1;
        1: be = {$urandom, $urandom};
        2: be = mask_t'(8'hff) << (8 * $urandom_range(0, 7));
        3: be = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
        default: be = mask_t'(64'hffff) << (16 * $urandom_range(0, 3));
      endcase
      if (be == '0) begin
        be = mask_t'(1) << $urandom_range(0, MASK_W - 1);
      end
      return be;
    endfunction

    function line_addr_t line_address(int bank, int set, longint tag);
      line_addr_t addr;
      addr[1:0] = bank[1:0];
      addr[7:2] = set[5:0];
      addr[45:8] = tag[37:0];
      return addr;
    endfunction

    // Tag field with a chosen media partition in its low four bits
    function longint tag_in(longint index, int partition);
      return (index << 4) | longint'(partition & 15);
    endfunction

    // Wear region of a line
    function int region_of(line_addr_t addr);
      return int'({addr[11:8], addr[17:12]});
    endfunction

    // Wear estimate of a line allocated now: its region's accepted media writes divided by 256, saturating
    function int wear_now(line_addr_t addr);
      longint count = 0;
      if (region_writes.exists(region_of(addr))) begin
        count = region_writes[region_of(addr)];
      end
      if (count / 256 > 255) begin
        return 255;
      end
      return int'(count / 256);
    endfunction

    // Fresh line for a victim case, with addr[17:12] chosen so that the caller picks the wear region
    function line_addr_t victim_line(int bank, int set, int partition, int region_low);
      victim_tag++;
      return line_address(bank, set, tag_in((victim_tag << 6) | longint'(region_low & 63), partition));
    endfunction

    // Queue host requests
    function void send(logic [OP_W-1:0] opcode, line_addr_t addr, line_t data, mask_t be, int delay);
      host_op_t op;
      op.opcode = opcode;
      op.addr = addr;
      op.data = data;
      op.be = be;
      op.delay = delay;
      host_queue.push_back(op);
    endfunction

    function void send_write(line_addr_t addr, mask_t be, int delay);
      send(OP_WRITE, addr, random_line(), be, delay);
    endfunction

    function void send_read(line_addr_t addr, int delay);
      send(OP_READ, addr, random_line(), {$urandom, $urandom}, delay);
    endfunction

    // Atomic on word k, with the compare value often taken from a recent write so CAS can succeed
    function void send_atomic(logic [OP_W-1:0] opcode, line_addr_t addr, int k, int delay);
      line_t data = random_line();
      if (opcode == OP_CAS && model.lines.exists(addr) && $urandom_range(0, 1) == 1) begin
        data[64*k +: 64] = model.lines[addr].data[64*k +: 64];
      end
      send(opcode, addr, data, mask_t'(8'hff) << (8 * k), delay);
    endfunction

    function void send_random_op(line_addr_t addr, int delay);
      int pick = $urandom_range(0, 99);
      if (pick < 70) begin
        send_write(addr, random_be(), delay);
      end else if (pick < 88) begin
        send_read(addr, delay);
      end else begin
        send_atomic(OP_ADD + $urandom_range(0, 2), addr, $urandom_range(0, 7), delay);
      end
    endfunction

    // Core-clock monitor and drivers, called at every rising edge of clk
    task clock_edge();
      cycle = cycle + 1;
      if (!ports.rst_n) begin
        monitor_reset();
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          release_cycle = cycle;
        end
        monitor_media();
        monitor_response();
        monitor_request();
        drive_request();
      end
      drive_response_ready();
      drive_media();
      busy_before = busy_prev;
      busy_prev = ports.media_busy;
      for (int p = 0; p < PARTITIONS; p++) begin
        busy_run[p] = busy_prev[p] ? busy_run[p] + 1 : 0;
      end
      if (model.errors >= MAX_ERRORS && !stopping) begin
        stopping = 1'b1;
        note("too many errors, stopping");
        verdict();
      end
    endtask

    task monitor_reset();
      if (!in_reset) begin
        in_reset = 1'b1;
        resets_seen++;
        model.core_reset(cycle);
        if (host_active) begin
          free_tags.push_back(host_tag);
          host_active = 1'b0;
        end
        ready_seen = 1'b0;
        first_accept_checked = 1'b0;
        warn_counting = 1'b0;
        region_writes.delete();
        held_expect.delete();
      end
      if (host_req_ready || host_rsp_valid || media_wr_valid) begin
        error($sformatf("during core reset host_req_ready %0b host_rsp_valid %0b media_wr_valid %0b", host_req_ready,
                        host_rsp_valid, media_wr_valid));
      end
      ports.host_req_valid <= 1'b0;
      rsp_prev_valid = 1'b0;
      media_prev_valid = 1'b0;
      since_accept = 1000;
    endtask

    task monitor_media();
      bit transfer;
      bit fresh;
      transfer = media_wr_valid && ports.media_wr_ready;

      // payload held until taken
      if (media_prev_valid && !media_prev_ready) begin
        if (!media_wr_valid) begin
          error($sformatf("media_wr_valid fell before media_wr_ready took addr 0x%0h", media_prev_addr));
        end else if (media_wr_addr != media_prev_addr || media_wr_mask != media_prev_mask || media_wr_data != media_prev_data) begin
          error($sformatf("media_wr payload changed while waiting for media_wr_ready (addr 0x%0h)", media_prev_addr));
        end
      end

      // new line only for a partition that was idle at the edge before its load
      fresh = media_wr_valid && (!media_prev_valid || media_prev_ready);
      if (fresh && busy_before[media_wr_addr[11:8]]) begin
        error($sformatf("media line 0x%0h loaded while partition %0d was busy (busy for the last %0d edges)", media_wr_addr,
                        media_wr_addr[11:8], busy_run[media_wr_addr[11:8]]));
      end

      if (transfer) begin
        model.media_write(media_wr_addr, media_wr_data, media_wr_mask, cycle);
        region_writes[region_of(media_wr_addr)]++;
        media_count++;
        if (halt_lines.exists(media_wr_addr)) begin
          halt_media(media_wr_addr, media_wr_data, media_wr_mask);
        end
      end
      media_prev_valid = media_wr_valid;
      media_prev_ready = ports.media_wr_ready;
      media_prev_addr = media_wr_addr;
      media_prev_data = media_wr_data;
      media_prev_mask = media_wr_mask;
    endtask

    task monitor_response();
      request_t request;
      bit known;
      int latency;

      // payload held until taken
      if (rsp_prev_valid && !rsp_prev_ready) begin
        if (!host_rsp_valid) begin
          error($sformatf("host_rsp_valid fell before host_rsp_ready took tag %0d", rsp_prev_tag));
        end else if (host_rsp_tag != rsp_prev_tag || host_rsp_status != rsp_prev_status || host_rsp_mask != rsp_prev_mask
                     || host_rsp_data != rsp_prev_data) begin
          error($sformatf("host response changed while waiting for host_rsp_ready (tag %0d)", rsp_prev_tag));
        end
      end

      if (host_rsp_valid && ports.host_rsp_ready) begin
        model.respond(host_rsp_tag, host_rsp_status, host_rsp_data, host_rsp_mask, cycle, request, known);
        if (known) begin
          free_tags.push_back(host_rsp_tag);
          latency = int'(cycle - request.accept_cycle);
          last_response = request;
          last_status = host_rsp_status;
          if (request.opcode == OP_READ && host_rsp_status == ST_OK && held_expect.exists(request.addr)) begin
            if (host_rsp_mask != held_expect[request.addr]) begin
              error($sformatf("READ tag %0d addr 0x%0h answered mask 0x%016h, but the victim rule leaves mask 0x%016h",
                              host_rsp_tag, request.addr, host_rsp_mask, held_expect[request.addr]));
            end
            held_expect.delete(request.addr);
          end
          if (halt_lines.exists(request.addr)) begin
            halt_answer(request, host_rsp_status, host_rsp_mask);
          end
          if (latency > slowest_response) begin
            slowest_response = latency;
          end
          if (measure_latency && host_rsp_status == ST_OK) begin
            latency_samples++;
            if (request.opcode == OP_WRITE && latency > write_latency_max) begin
              write_latency_max = latency;
            end
            if (request.opcode == OP_READ && latency > read_latency_max) begin
              read_latency_max = latency;
            end
          end
        end
      end
      rsp_prev_valid = host_rsp_valid;
      rsp_prev_ready = ports.host_rsp_ready;
      rsp_prev_data = host_rsp_data;
      rsp_prev_mask = host_rsp_mask;
      rsp_prev_tag = host_rsp_tag;
      rsp_prev_status = host_rsp_status;
    endtask

    task monitor_request();
      // count edges after a warning, so requests from the fourth one on must answer HALTED
      if (warn_counting) begin
        warn_edges++;
        if (warn_edges == HALT_EDGE) begin
          model.set_halt_certain();
        end
      end

      // first ready cycle after reset
      if (host_req_ready && !ready_seen) begin
        ready_seen = 1'b1;
        first_ready_cycle = cycle;
        if (cycle - release_cycle > INIT_CYCLES + 1) begin
          error($sformatf("host_req_ready rose %0d cycles after rst_n, later than %0d", cycle - release_cycle, INIT_CYCLES));
        end
        note($sformatf("host_req_ready rose %0d cycles after rst_n", cycle - release_cycle));
        if (ports.host_req_valid) begin
          first_accept_checked = 1'b1;
        end
      end

      if (ports.host_req_valid && host_req_ready) begin
        model.accept(host_tag, ports.host_req_opcode, ports.host_req_addr, ports.host_req_data, ports.host_req_be, cycle);
        accept_count++;
        if (ports.host_req_opcode == OP_WRITE && halt_lines.exists(ports.host_req_addr)) begin
          halt_lines[ports.host_req_addr].accept_cycle = cycle;
          halt_lines[ports.host_req_addr].data = ports.host_req_data;
        end
        host_active = 1'b0;
        since_accept = 0;

        // No bank issues after the fifth edge, and a request issues three (inner bank) or four (outer bank) edges
        // after its accept at the earliest, so one accepted too late for that must answer HALTED as well.
        if (warn_counting && warn_edges < HALT_EDGE && model.is_outstanding(host_tag)
            && warn_edges + issue_edges(ports.host_req_addr) > ISSUE_EDGE) begin
          model.outstanding[host_tag].must_halt = 1'b1;
        end
        if (warn_counting && model.is_outstanding(host_tag) && model.outstanding[host_tag].must_halt) begin
          warn_halted_accepts++;
        end else if (warn_counting) begin
          warn_window_accepts++;
        end
      end else begin
        since_accept++;
        if (ports.host_req_valid) begin
          stall_edges++;
          last_stall_cycle = cycle;
        end
      end
    endtask

    // Earliest issue edge in the bank after the accepting edge, by the latency table
    function int issue_edges(line_addr_t addr);
      if (addr[1:0] == 2'd0 || addr[1:0] == 2'd3) begin
        return OUTER_ISSUE_EDGES;
      end
      return INNER_ISSUE_EDGES;
    endfunction

    task drive_request();
      host_op_t op;
      if (!host_active && host_queue.size() > 0 && since_accept >= host_queue[0].delay && free_tags.size() > 0) begin
        op = host_queue.pop_front();
        host_tag = free_tags.pop_front();
        host_active = 1'b1;
        ports.host_req_opcode <= op.opcode;
        ports.host_req_addr <= op.addr;
        ports.host_req_data <= op.data;
        ports.host_req_be <= op.be;
        ports.host_req_tag <= HTAG_W'(host_tag);
      end
      ports.host_req_valid <= host_active;
    endtask

    task drive_response_ready();
      if (rsp_hold) begin
        ports.host_rsp_ready <= 1'b0;
      end else if (rsp_stall_percent > 0) begin
        ports.host_rsp_ready <= $urandom_range(0, 99) >= rsp_stall_percent;
      end else begin
        ports.host_rsp_ready <= 1'b1;
      end
    endtask

    task drive_media();
      logic [PARTITIONS-1:0] busy;
      if (media_hold) begin
        ports.media_wr_ready <= 1'b0;
      end else if (media_stall_percent > 0) begin
        ports.media_wr_ready <= $urandom_range(0, 99) >= media_stall_percent;
      end else begin
        ports.media_wr_ready <= 1'b1;
      end

      // drive busy inputs idle, toggling or fixed
      busy = ports.media_busy;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (busy_mode == 0) begin
          busy[p] = 1'b0;
        end else if (busy_mode == 2) begin
          busy[p] = busy_value[p];
        end else if (busy_left[p] > 0) begin
          busy_left[p]--;
        end else begin
          busy[p] = ~busy[p];
          busy_left[p] = busy[p] ? $urandom_range(busy_min, busy_max) : $urandom_range(idle_min, idle_max);
        end
      end
      ports.media_busy <= busy;
    endtask

    // Waiting
    task wait_cycles(int count);
      repeat (count) @(posedge ports.clk);
    endtask

    function bit host_idle();
      return host_queue.size() == 0 && !host_active && model.pending_count() == 0;
    endfunction

    task wait_queue_below(int depth);
      while (host_queue.size() > depth) begin
        @(posedge ports.clk);
      end
    endtask

    // Wait until every queued request is sent and answered
    task wait_idle(int limit, string what);
      int waited = 0;
      while (!host_idle() && waited < limit) begin
        @(posedge ports.clk);
        waited++;
      end
      if (!host_idle()) begin
        error($sformatf("%s: %0d requests still unanswered and %0d unsent after %0d cycles", what, model.pending_count(),
                        host_queue.size() + host_active, limit));
        verdict();
      end
    endtask

    task wait_ready(int limit);
      int waited = 0;
      while (!(ports.rst_n && host_req_ready) && waited < limit) begin
        @(posedge ports.clk);
        waited++;
      end
      if (!host_req_ready) begin
        error($sformatf("host_req_ready still 0 %0d cycles after reset", limit));
        verdict();
      end
    endtask

    // Start an APB access and wait until the APB driver has finished it
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit slverr, output int cycles, output bit aborted);
      apb_start(write, addr, wdata);
      apb_finish(rdata, slverr, cycles, aborted);
    endtask

    // Queue an access, which starts right after the one before it
    function void apb_start(bit write, logic [11:0] addr, logic [31:0] wdata);
      apb_command_t command;
      command.write = write;
      command.addr = addr;
      command.wdata = wdata;
      apb_commands.push_back(command);
    endfunction

    task apb_finish(output logic [31:0] rdata, output bit slverr, output int cycles, output bit aborted);
      apb_result_t result;
      while (apb_results.size() == 0) begin
        @(posedge ports.apb_clk);
        #0.1;
      end
      result = apb_results.pop_front();
      rdata = result.rdata;
      slverr = result.slverr;
      cycles = result.cycles;
      aborted = result.aborted;
      apb_done_ns = result.done_ns;
    endtask

    // APB driver, called at every rising edge of apb_clk
    function void apb_edge(logic [31:0] prdata, logic pready, logic pslverr);
      if (apb_phase == 1) begin
        apb_phase = 2;
        ports.apb_penable <= 1'b1;
        return;
      end
      if (apb_phase == 2) begin
        apb_cycles++;
        apb_result.cycles = apb_cycles;
        if (!ports.apb_rst_n) begin
          apb_result.aborted = 1'b1;
        end else if (pready) begin
          apb_result.rdata = prdata;
          apb_result.slverr = pslverr;
        end else if (apb_cycles > 200) begin
          error($sformatf("APB access to 0x%03h never completed", apb_current.addr));
          apb_result.aborted = 1'b1;
        end else begin
          return;
        end
        apb_result.done_ns = $realtime;
        apb_results.push_back(apb_result);
        apb_phase = 0;
        ports.apb_psel <= 1'b0;
        ports.apb_penable <= 1'b0;
      end

      // next setup phase, straight after the last access if one is waiting
      if (apb_phase == 0 && apb_commands.size() > 0 && ports.apb_rst_n) begin
        apb_current = apb_commands.pop_front();
        apb_phase = 1;
        apb_cycles = 1;
        apb_result.rdata = '0;
        apb_result.slverr = 1'b0;
        apb_result.aborted = 1'b0;
        apb_start_ns = $realtime;
        ports.apb_psel <= 1'b1;
        ports.apb_penable <= 1'b0;
        ports.apb_paddr <= apb_current.addr;
        ports.apb_pwrite <= apb_current.write;
        ports.apb_pwdata <= apb_current.wdata;
      end
    endfunction

    // Wait until the APB driver starts the access that was just requested
    task wait_apb_start();
      while (apb_commands.size() > 0) begin
        @(posedge ports.apb_clk);
        #0.1;
      end
    endtask

    // The APB side leaves reset through its synchronizer, so an access that starts right after apb_rst_n may wait for it
    function bit after_apb_reset();
      return apb_start_ns - apb_release_ns < (APB_SYNC_CYCLES + 1) * APB_PERIOD_NS;
    endfunction

    function string access_name(bit write);
      if (write) begin
        return "write";
      end
      return "read";
    endfunction

    function bit core_register(logic [11:0] addr);
      return addr >= 12'h100;
    endfunction

    // Register access that must succeed within its domain's time
    task reg_read(input logic [11:0] addr, output logic [31:0] value);
      bit slverr;
      int cycles;
      bit aborted;
      apb_access(1'b0, addr, 32'h0, value, slverr, cycles, aborted);
      check_access(addr, slverr, cycles, aborted, "read");
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] value);
      logic [31:0] rdata;
      bit slverr;
      int cycles;
      bit aborted;
      apb_access(1'b1, addr, value, rdata, slverr, cycles, aborted);
      check_access(addr, slverr, cycles, aborted, "write");
    endtask

    function void check_access(logic [11:0] addr, bit slverr, int cycles, bit aborted, string what);
      if (aborted) begin
        error($sformatf("APB %s of 0x%03h aborted", what, addr));
      end else if (slverr) begin
        error($sformatf("APB %s of 0x%03h answered pslverr", what, addr));
      end else if (!core_register(addr) && cycles != 2 && !(cycles <= 2 + APB_SYNC_CYCLES && after_apb_reset())) begin
        error($sformatf("APB %s of 0x%03h took %0d cycles; an APB-domain register completes in the first access cycle", what,
                        addr, cycles));
      end else if (core_register(addr) && cycles > CORE_REG_CYCLES) begin
        error($sformatf("APB %s of core register 0x%03h took %0d cycles, more than %0d", what, addr, cycles, CORE_REG_CYCLES));
      end
    endfunction

    task reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read(addr, value);
      if ((value & mask) != (expected & mask)) begin
        error($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, value, expected, mask));
      end
    endtask

    // An access that must fail with pslverr and read data 0
    task reg_refused(input bit write, input logic [11:0] addr, input string why);
      logic [31:0] value;
      bit slverr;
      int cycles;
      bit aborted;
      apb_access(write, addr, 32'hffff_ffff, value, slverr, cycles, aborted);
      if (aborted || !slverr || (!write && value != 0)) begin
        error($sformatf("APB %s of 0x%03h %s: pslverr %0b data 0x%08h aborted %0b", access_name(write), addr, why, slverr,
                        value, aborted));
      end else if (cycles > CORE_REG_CYCLES) begin
        error($sformatf("APB access to 0x%03h %s took %0d cycles", addr, why, cycles));
      end
    endtask

    // Count apb_clk rising edges from an event: 1 is the first edge after it, 0 or less an edge before it
    function int edge_after(real event_ns, real edge_ns);
      return int'($floor((edge_ns - event_ns) / APB_PERIOD_NS)) + 1;
    endfunction

    function string edge_name(int index, string event_name);
      if (index < 1) begin
        return $sformatf("an edge before %s", event_name);
      end
      return $sformatf("edge %0d after %s", index, event_name);
    endfunction

    // Judge a core-register access near a falling rst_n. The APB side sees rst_n only through its two-flop
    // synchronizer, so its state machine sees the reset from the third apb_clk edge after the fall. An access that would
    // have completed by that edge must complete there as usual, and any other must complete at the fourth edge with
    // pslverr and read data 0.
    function void check_reset_cut(string what, bit write, real fall_ns, real usual_ns, logic [31:0] value, real done_ns,
                                  logic [31:0] rdata, bit slverr, bit aborted);
      int usual_edge = edge_after(fall_ns, usual_ns);
      int done_edge = edge_after(fall_ns, done_ns);
      bit served = usual_edge <= 3;
      string expected;
      string seen;
      if (served && write) begin
        expected = $sformatf("pslverr 0 at %s", edge_name(usual_edge, "rst_n fell"));
      end else if (served) begin
        expected = $sformatf("pslverr 0 data 0x%08h at %s", value, edge_name(usual_edge, "rst_n fell"));
      end else if (write) begin
        expected = $sformatf("pslverr 1 at %s", edge_name(4, "rst_n fell"));
      end else begin
        expected = $sformatf("pslverr 1 data 0x00000000 at %s", edge_name(4, "rst_n fell"));
      end
      seen = $sformatf("pslverr %0b data 0x%08h at %s", slverr, rdata, edge_name(done_edge, "rst_n fell"));
      note($sformatf("%s: expected %s, seen %s", what, expected, seen));
      if (aborted) begin
        error($sformatf("%s was aborted", what));
      end else if (served && (done_edge != usual_edge || slverr || (!write && rdata != value))) begin
        error($sformatf("%s: expected %s, seen %s", what, expected, seen));
      end else if (!served && (done_edge != 4 || !slverr || (!write && rdata != 0))) begin
        error($sformatf("%s: expected %s, seen %s", what, expected, seen));
      end
    endfunction

    // Judge a read whose setup phase ended close after rst_n rose. APB_STATUS.CORE_RESET reads 1 up to the second
    // apb_clk edge after the rise, and a core-register read whose setup phase ends while it is 1 is refused.
    function void check_after_rise(logic [11:0] addr, real rise_ns, logic [31:0] value, real done_ns, logic [31:0] rdata,
                                   bit slverr, int cycles, bit aborted);
      int setup_edge = edge_after(rise_ns, done_ns - (cycles - 1) * APB_PERIOD_NS);
      bit copy = setup_edge <= 2;
      bit refused = copy && core_register(addr);
      logic [31:0] expected;
      string what;
      if (addr == REG_APB_STATUS) begin
        expected = {31'd0, copy};
      end else if (refused) begin
        expected = '0;
      end else begin
        expected = value;
      end
      what = $sformatf("read of 0x%03h with its setup phase ending at %s (CORE_RESET %0b)", addr,
                       edge_name(setup_edge, "rst_n rose"), copy);
      note($sformatf("%s: expected pslverr %0b data 0x%08h, seen pslverr %0b data 0x%08h in %0d cycles", what, refused,
                     expected, slverr, rdata, cycles));
      if (aborted) begin
        error($sformatf("%s was aborted", what));
      end else if (slverr != refused || rdata != expected) begin
        error($sformatf("%s: expected pslverr %0b data 0x%08h, seen pslverr %0b data 0x%08h", what, refused, expected,
                        slverr, rdata));
      end else if (cycles > CORE_REG_CYCLES) begin
        error($sformatf("%s took %0d cycles", what, cycles));
      end
    endfunction

    // Flushes
    task poll_flush_done(int limit_apb, output logic [31:0] status);
      int polls = 0;
      reg_read(REG_STATUS, status);
      while (!status[FLUSH_DONE] && polls < limit_apb) begin
        reg_read(REG_STATUS, status);
        polls++;
      end
      if (!status[FLUSH_DONE]) begin
        error($sformatf("STATUS.FLUSH_DONE not set after %0d polls (STATUS 0x%02h, %0d requests unanswered)", polls, status,
                        model.pending_count()));
        verdict();
      end
      if (status[FLUSHING]) begin
        error($sformatf("STATUS 0x%02h has FLUSH_DONE and FLUSHING together", status));
      end
    endtask

    // Wait for every answer after flush done, then compare the media with every byte the cache held
    task check_flushed(string what);
      wait_idle(20000, $sformatf("%s, after flush done", what));
      model.flush_check();
      note($sformatf("%s: media holds every OK write (%0d bytes checked so far)", what, model.flush_bytes_checked));
    endtask

    task register_flush(string what);
      logic [31:0] status;
      note($sformatf("%s: CTRL.FLUSH", what));
      model.set_halt_possible();
      reg_write(REG_CTRL, CTRL_FLUSH);
      reg_read(REG_STATUS, status);
      if (!status[HALTED] || !(status[FLUSHING] || status[FLUSH_DONE])) begin
        error($sformatf("after CTRL.FLUSH STATUS is 0x%02h, expected HALTED and FLUSHING", status));
      end
      if (status[FLUSH_DONE] && !status[FLUSHING]) begin
        error($sformatf("after CTRL.FLUSH STATUS is 0x%02h: FLUSH_DONE still set from an earlier flush", status));
      end
      poll_flush_done(400, status);
      check_flushed(what);
      reg_read(REG_STATUS, status);
      if (status[HALTED] && !wcc_bench_pkg::sensor_warn && !status[PF_LATCHED]) begin
        error($sformatf("register flush done, but STATUS 0x%02h still shows HALTED", status));
      end
      if (!status[HALTED]) begin
        model.clear_halt_possible();
      end
    endtask

    // Raise the warning a third of a cycle after an edge
    task raise_warning();
      @(posedge ports.clk);
      wait_ns(period_ns * 0.3);
      warning_rise();
    endtask

    function void warning_rise();
      wcc_bench_pkg::sensor_warn = 1'b1;
      model.set_halt_possible();
      if (!warn_counting) begin
        warn_edges = 0;
        warn_window_accepts = 0;
        warn_halted_accepts = 0;
        warn_counting = 1'b1;
      end
    endfunction

    task lower_warning();
      @(posedge ports.apb_clk);
      #1.7;
      wcc_bench_pkg::sensor_warn = 1'b0;
    endtask

    // Wait for the power-fail flush, then check it
    task power_fail_flush(string what);
      logic [31:0] status;
      repeat (3) @(posedge ports.apb_clk);
      reg_read(REG_STATUS, status);
      if (!status[HALTED] || !status[PF_LATCHED] || !(status[FLUSHING] || status[FLUSH_DONE])) begin
        error($sformatf("%s: after the warning STATUS is 0x%02h, expected HALTED, FLUSHING and PF_LATCHED", what, status));
      end
      if (wcc_bench_pkg::sensor_warn && !status[WARN]) begin
        error($sformatf("%s: STATUS.WARN is 0 with the warning high", what));
      end
      poll_flush_done(400, status);
      if (!status[HALTED]) begin
        error($sformatf("%s: power-fail flush done, but STATUS 0x%02h shows intake running", what, status));
      end
      check_flushed(what);
    endtask

    // RESUME, which must take effect only after the flush with the warning low
    task resume(bit effective, string what);
      logic [31:0] status;
      if (effective) begin
        warn_counting = 1'b0;
        model.halt_certain = 1'b0;
      end
      reg_write(REG_CTRL, CTRL_RESUME);
      reg_read(REG_STATUS, status);
      if (effective && status[HALTED]) begin
        error($sformatf("%s: CTRL.RESUME after flush done with the warning low left STATUS 0x%02h halted", what, status));
      end
      if (!effective && !status[HALTED]) begin
        error($sformatf("%s: CTRL.RESUME ended the halt too early (STATUS 0x%02h)", what, status));
      end
      if (!status[HALTED]) begin
        model.clear_halt_possible();
      end
    endtask

    // Resets
    task pulse_core_reset(real offset_ns);
      @(posedge ports.clk);
      wait_ns(offset_ns);
      ports.rst_n = 1'b0;
      wait_ns(rst_len_ns);
      ports.rst_n = 1'b1;
    endtask

    task pulse_apb_reset(real offset_ns);
      @(posedge ports.apb_clk);
      wait_ns(offset_ns);
      ports.apb_rst_n = 1'b0;
      #(APB_RST_MIN_NS);
      ports.apb_rst_n = 1'b1;
    endtask

    // Counters must match the bench's counts when nothing moves
    task check_counters(string what);
      logic [31:0] value;
      reg_read(REG_MEDIA_WRITES, value);
      if (value != 32'(model.media_writes)) begin
        error($sformatf("%s: MEDIA_WRITES reads %0d, the media port accepted %0d", what, value, model.media_writes));
      end
      reg_read(REG_HALTED_COUNT, value);
      if (value != 32'(model.halted_responses)) begin
        error($sformatf("%s: HALTED_COUNT reads %0d, the host received %0d HALTED responses", what, value,
                        model.halted_responses));
      end
    endtask

    // Set the driver's usual traffic conditions
    function void traffic_defaults();
      rsp_hold = 1'b0;
      rsp_stall_percent = 0;
      media_hold = 1'b0;
      media_stall_percent = 0;
      busy_mode = 0;
      busy_value = '0;
      busy_min = 4;
      busy_max = 40;
      idle_min = 10;
      idle_max = 120;
    endfunction

    // Victim cases
    // Each case fills one empty set in a known order, so way w holds the w-th line, and sends one request at a time.

    function void victim_begin(inout victim_set_t vs, input int bank, input int set);
      vs.bank = bank;
      vs.set = set;
      vs.count = 0;
      for (int w = 0; w < WAYS; w++) begin
        vs.age[w] = 0;
        vs.wear[w] = 0;
      end
    endfunction

    // Count one request executed on the set, which hits or allocates way
    function void victim_step(inout victim_set_t vs, input int way);
      for (int w = 0; w < WAYS; w++) begin
        if (w == way) begin
          vs.age[w] = 0;
        end else if (vs.age[w] < 255) begin
          vs.age[w]++;
        end
      end
    endfunction

    // Record a full-line write that allocated the next way
    function void victim_note_fill(inout victim_set_t vs, input line_addr_t addr, input int wear);
      vs.lines[vs.count] = addr;
      vs.wear[vs.count] = wear;
      victim_step(vs, vs.count);
      vs.count++;
    endfunction

    task victim_fill(inout victim_set_t vs, input line_addr_t addr);
      int wear = wear_now(addr);
      send_write(addr, '1, 0);
      wait_idle(2000, "victim fill");
      victim_note_fill(vs, addr, wear);
    endtask

    // Hit a way with a one-byte write
    task victim_hit(inout victim_set_t vs, input int way);
      send_write(vs.lines[way], mask_t'(1) << $urandom_range(0, MASK_W - 1), 0);
      wait_idle(2000, "victim hit");
      victim_step(vs, way);
    endtask

    function int victim_score(int age, int wear, bit busy, logic [31:0] weights);
      return (age << weights[1:0]) + ((255 - wear) << weights[5:4]) + (busy ? 0 : int'(weights[15:8]));
    endfunction

    // Miss in the full set with the given busy inputs, then check that exactly the way with the largest score left
    // The victim's READ waits until the media port takes it, and every other line must still be held in full.
    task victim_check(inout victim_set_t vs, input logic [PARTITIONS-1:0] busy, input logic [31:0] weights,
                      input string what);
      int scores[WAYS];
      int best;
      line_addr_t fresh;
      busy_mode = 2;
      busy_value = busy;
      wait_cycles(8);
      best = 0;
      for (int w = 0; w < WAYS; w++) begin
        scores[w] = victim_score(vs.age[w], vs.wear[w], busy[vs.lines[w][11:8]], weights);
        if (scores[w] > scores[best]) begin
          best = w;
        end
      end
      fresh = victim_line(vs.bank, vs.set, 0, 63);
      send_write(fresh, '1, 0);
      wait_idle(2000, "victim miss");
      busy_value = '0;
      wait_cycles(4);
      for (int w = 0; w < WAYS; w++) begin
        held_expect[vs.lines[w]] = (w == best) ? '0 : '1;
        send_read(vs.lines[w], 0);
      end
      wait_idle(4000, "victim reads");
      victims_checked++;
      note($sformatf("%s, bank %0d set %0d: scores %0d %0d %0d %0d (ages %0d %0d %0d %0d, wear %0d %0d %0d %0d), way %0d left",
                     what, vs.bank, vs.set, scores[0], scores[1], scores[2], scores[3], vs.age[0], vs.age[1], vs.age[2],
                     vs.age[3], vs.wear[0], vs.wear[1], vs.wear[2], vs.wear[3], best));
    endtask

    // Cases by age and busy state, in every bank, on an empty cache
    task victim_cases();
      victim_set_t vs;
      logic [PARTITIONS-1:0] busy;
      for (int bank = 0; bank < BANKS; bank++) begin
        // Rank by age alone, with way 2 close behind way 0, so a compare that misreads one score bit picks it
        reg_write(REG_WEIGHTS, 32'h0000_4011);
        victim_begin(vs, bank, 50);
        for (int w = 0; w < WAYS; w++) begin
          victim_fill(vs, victim_line(bank, 50, 2 + w, bank));
        end
        victim_hit(vs, 1);
        victim_hit(vs, 3);
        victim_check(vs, '0, 32'h0000_4011, "age");

        // Weigh an old line of a busy partition against young idle ones, where AGE_SHIFT decides
        victim_begin(vs, bank, 51);
        for (int w = 0; w < WAYS; w++) begin
          victim_fill(vs, victim_line(bank, 51, 8 + w, bank));
        end
        for (int i = 0; i < 42; i++) begin
          victim_hit(vs, 1 + i % 3);
        end
        busy = '0;
        busy[8] = 1'b1;
        victim_check(vs, busy, 32'h0000_4011, "age against busy");

        // Let the penalty pick a young idle line over older busy ones
        reg_write(REG_WEIGHTS, 32'h0000_2003);
        victim_begin(vs, bank, 52);
        for (int w = 0; w < WAYS; w++) begin
          victim_fill(vs, victim_line(bank, 52, 12 + w, bank));
        end
        victim_hit(vs, 2);
        busy = '0;
        busy[12] = 1'b1;
        busy[13] = 1'b1;
        busy[15] = 1'b1;
        victim_check(vs, busy, 32'h0000_2003, "penalty");
      end
      reg_write(REG_WEIGHTS, 32'h0000_4011);
    endtask

    // Cases by wear estimate, with one region in each wear SRAM, three of them at exact multiples of 256 media writes
    // A region's SRAM is addr[9:8], the low bits of its partition. Each victim is the line of the least worn region, whose
    // count starts at 236, so that the 16 victims that it sends to the media leave its estimate at 0.
    task wear_cases();
      int partition[WAYS] = '{4, 9, 14, 3};
      int region_low[WAYS] = '{17, 33, 50, 5};
      int writes[WAYS] = '{768, 256, 236, 512};
      int region[WAYS];
      victim_set_t vs;
      int index;
      for (int r = 0; r < WAYS; r++) begin
        region[r] = region_of(victim_line(0, 0, partition[r], region_low[r]));
      end

      // Top the counts up with flushes, SRAM 0's region alone first, so that no set takes more than four of the lines
      for (int round = 0; round < 2; round++) begin
        index = 0;
        for (int r = 0; r < WAYS; r++) begin
          if ((r == 0) == (round == 0)) begin
            longint count = region_writes.exists(region[r]) ? region_writes[region[r]] : 0;
            note($sformatf("wear region %0d: %0d media writes so far, %0d more", region[r], count, writes[r] - count));
            for (longint n = count; n < writes[r]; n++) begin
              send_write(victim_line(index % 4, (index / 4) % 64, partition[r], region_low[r]), '1, 0);
              index++;
              wait_queue_below(8);
            end
          end
        end
        wait_idle(8000, "wear build");
        register_flush($sformatf("wear build %0d", round));
      end
      for (int r = 0; r < WAYS; r++) begin
        if (!region_writes.exists(region[r]) || region_writes[region[r]] != writes[r]) begin
          error($sformatf("bench: wear region %0d did not reach %0d media writes", region[r], writes[r]));
        end
      end

      // Rank by wear alone, with the regions rotated over the ways from bank to bank
      // Each case sends nine requests to its bank, so from round to round the fills take other places in its request queue.
      reg_write(REG_WEIGHTS, 32'h0000_0030);
      for (int round = 0; round < 4; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          victim_begin(vs, bank, 53 + round);
          for (int w = 0; w < WAYS; w++) begin
            int r = (w + bank) % WAYS;
            victim_fill(vs, victim_line(bank, 53 + round, partition[r], region_low[r]));
          end
          victim_check(vs, '0, 32'h0000_0030, "wear");
        end
      end
      reg_write(REG_WEIGHTS, 32'h0000_4011);
    endtask

    // Four regions of wear SRAM 1 brought to exactly 512 media writes while host lookups keep that SRAM busy
    // Their increments wait behind the lookups, so every entry of the increment queue holds one of these regions at times.
    // A region that lost an increment would stand at 511, estimate 1, and its line would leave instead of the oldest.
    task wear_queue_cases();
      int partition[WAYS] = '{1, 5, 9, 13};
      int region[WAYS];
      longint needed[WAYS];
      longint left;
      victim_set_t vs;
      int index;
      left = 0;
      for (int r = 0; r < WAYS; r++) begin
        region[r] = region_of(victim_line(0, 0, partition[r], 44));
        needed[r] = 512 - (region_writes.exists(region[r]) ? region_writes[region[r]] : 0);
        left += needed[r];
      end

      // Send the regions in turn and spread them over banks and sets, so that consecutive evictions leave different regions
      note($sformatf("regions %0d %0d %0d %0d: %0d fresh lines, every request a lookup in wear SRAM 1", region[0], region[1],
                     region[2], region[3], left));
      index = 0;
      while (left > 0) begin
        int r = index % WAYS;
        if (needed[r] > 0) begin
          send_write(victim_line((index + index / 4) % BANKS, (index / 16) % 64, partition[r], 44), '1, 0);
          needed[r]--;
          left--;
          wait_queue_below(8);
        end
        index++;
      end
      wait_idle(8000, "wear queue build");
      note($sformatf("%0d media writes so far", media_count));
      register_flush("wear queue build");
      for (int r = 0; r < WAYS; r++) begin
        if (!region_writes.exists(region[r]) || region_writes[region[r]] != 512) begin
          error($sformatf("bench: wear region %0d did not reach 512 media writes", region[r]));
        end
      end

      // Equal estimates leave the oldest way, and the regions rotate over the ways from bank to bank
      reg_write(REG_WEIGHTS, 32'h0000_0030);
      for (int bank = 0; bank < BANKS; bank++) begin
        victim_begin(vs, bank, 58);
        for (int w = 0; w < WAYS; w++) begin
          int r = (w + bank) % WAYS;
          victim_fill(vs, victim_line(bank, 58, partition[r], 44));
        end
        victim_check(vs, '0, 32'h0000_0030, "equal wear");
      end
      reg_write(REG_WEIGHTS, 32'h0000_4011);
    endtask

    // Runs

    // Uncontended write acknowledge, and the first request after reset
    task run_latency();
      line_addr_t addr;
      line_addr_t first;
      note("writes one at a time to every bank");
      measure_latency = 1'b1;
      write_latency_max = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int earlier_max = write_latency_max;
        write_latency_max = 0;
        for (int i = 0; i < 12; i++) begin
          addr = line_address(bank, 5 + (i % 6), tag_in(100 + i / 6 + 4 * bank, i));
          send_write(addr, random_be(), 0);
          wait_idle(200, "latency write");
          if (i % 3 == 2) begin
            send_read(addr, 0);
            wait_idle(200, "latency read");
          end
        end
        note($sformatf("bank %0d: largest write acknowledge %0d cycles", bank, write_latency_max));
        if (earlier_max > write_latency_max) begin
          write_latency_max = earlier_max;
        end
      end

      // fill one set and allocate into it, evicting
      note("writes that evict from a full set");
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = 0; i < 6; i++) begin
          addr = line_address(bank, 40, tag_in(300 + i, 3 * i + bank));
          send_write(addr, '1, 0);
          wait_idle(200, "latency eviction");
        end
      end
      measure_latency = 1'b0;
      $display("FIGURE write_ack_cycles %0d", write_latency_max);
      note($sformatf("largest write acknowledge %0d cycles, largest read %0d cycles, over %0d responses", write_latency_max,
                     read_latency_max, latency_samples));
      if (write_latency_max > ACK_CYCLES) begin
        error($sformatf("write acknowledge took %0d cycles, more than %0d", write_latency_max, ACK_CYCLES));
      end
      register_flush("final flush");
    endtask

    // Sustained traffic: three quarters to hot lines, a quarter to streaming lines that evict
    task run_workload();
      line_addr_t hot[$];
      longint stream_index;
      longint start_cycle;
      longint start_accepts;
      longint window;
      int warmup;
      real accepts;
      real start_ns;
      // Open the window once the cache is full and media writes run at their steady rate, which takes about 5,000 cycles
      warmup = 5000;
      window = 8000;
      void'($value$plusargs("window=%d", window));
      for (int i = 0; i < 192; i++) begin
        hot.push_back(line_address($urandom_range(0, 3), $urandom_range(0, 63), tag_in(i * 7 + 1, $urandom_range(0, 15))));
      end
      stream_index = 0;
      busy_mode = 1;
      busy_min = 4;
      busy_max = 40;
      idle_min = 20;
      idle_max = 160;
      media_stall_percent = 10;
      note($sformatf("a request every cycle for %0d cycles, media busy toggling", warmup + window));
      start_cycle = 0;
      start_accepts = 0;
      start_ns = 0.0;
      for (longint c = 0; c < warmup + window; c++) begin
        while (host_queue.size() < 6) begin
          if ($urandom_range(0, 3) == 0) begin
            send_write(line_address(int'(stream_index % 4), int'((stream_index / 4) % 64),
                                    tag_in(64'h100000 + stream_index, $urandom_range(0, 15))), '1, 0);
            stream_index++;
          end else begin
            line_addr_t addr = hot[$urandom_range(0, hot.size() - 1)];
            int pick = $urandom_range(0, 99);
            if (pick < 80) begin
              send_write(addr, random_be(), 0);
            end else if (pick < 94) begin
              send_read(addr, 0);
            end else begin
              send_atomic(OP_ADD + $urandom_range(0, 2), addr, $urandom_range(0, 7), 0);
            end
          end
        end
        @(posedge ports.clk);
        if (c == warmup) begin
          start_cycle = cycle;
          start_accepts = accept_count;
          start_ns = $realtime;
          note("steady window starts");
        end
        if (c > warmup && (c - warmup) % 2000 == 0) begin
          note($sformatf("%0d accepted, %0d media writes, %0.3f accepts per cycle so far", accept_count, media_count,
                         real'(accept_count - start_accepts) / real'(cycle - start_cycle)));
        end
      end
      accepts = real'(accept_count - start_accepts) / real'(cycle - start_cycle);
      $display("FIGURE host_accepts_per_cycle %0.4f", accepts);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      note($sformatf("%0.4f accepts per cycle over %0d cycles", accepts, cycle - start_cycle));
      if (accepts < ACCEPTS_MIN) begin
        error($sformatf("sustained workload took %0.4f requests per cycle, less than %0.2f", accepts, ACCEPTS_MIN));
      end
      wait_idle(20000, "workload drain");
      busy_mode = 0;
      media_stall_percent = 0;
      check_counters("workload");
      register_flush("final flush");
      check_counters("workload after flush");
    endtask

    // Writes and reads racing a line as it becomes a victim and leaves its bank
    task run_hazard();
      line_addr_t old[4];
      line_addr_t fresh;
      int bank;
      int set;
      busy_mode = 1;
      busy_min = 2;
      busy_max = 20;
      idle_min = 2;
      idle_max = 30;
      media_stall_percent = 25;

      note("miss, then at once writes and reads to the ways of its set");
      for (int trial = 0; trial < 24; trial++) begin
        bank = trial % 4;
        set = 8 + trial / 4;
        for (int j = 0; j < 4; j++) begin
          old[j] = line_address(bank, set, tag_in(1000 + 8 * trial + j, trial + j));
          send_write(old[j], '1, 0);
        end
        wait_idle(2000, "victim setup");
        fresh = line_address(bank, set, tag_in(1000 + 8 * trial + 4, trial));
        send_write(fresh, random_be(), 0);
        for (int j = 0; j < 4; j++) begin
          send_write(old[j], random_be(), j == 0 ? trial / 8 : 0);
          send_read(old[j], 0);
        end
        wait_idle(4000, "victim in flight");
      end

      note("writes to the old lines 0 to 23 cycles after the miss that evicts one");
      for (int delay = 0; delay < 24; delay++) begin
        bank = delay % 4;
        set = 20 + delay / 4;
        for (int j = 0; j < 4; j++) begin
          old[j] = line_address(bank, set, tag_in(2000 + 8 * delay + j, 5 * j));
          send_write(old[j], '1, 0);
        end
        wait_idle(2000, "leave setup");
        fresh = line_address(bank, set, tag_in(2000 + 8 * delay + 4, 1));
        send_write(fresh, '1, 0);
        for (int j = 0; j < 4; j++) begin
          send_write(old[j], random_be(), j == 0 ? delay : 0);
        end
        for (int j = 0; j < 4; j++) begin
          send_read(old[j], 0);
        end
        wait_idle(4000, "write as the line leaves");
      end

      note("back-to-back writes to one line, then to alternating lines");
      for (bank = 0; bank < BANKS; bank++) begin
        fresh = line_address(bank, 30, tag_in(3000 + bank, 2));
        for (int i = 0; i < 16; i++) begin
          send_write(fresh, random_be(), 0);
        end
        send_read(fresh, 0);
        for (int i = 0; i < 16; i++) begin
          send_write(fresh, random_be(), 0);
          send_read(fresh, 0);
        end
        old[0] = line_address(bank, 31, tag_in(3100 + bank, 4));
        old[1] = line_address(bank, 31, tag_in(3200 + bank, 6));
        old[2] = line_address(bank, 32, tag_in(3300 + bank, 8));
        for (int i = 0; i < 24; i++) begin
          send_write(old[i % 2], random_be(), 0);
        end
        for (int i = 0; i < 24; i++) begin
          send_write(old[1 + i % 2], random_be(), 0);
        end
        send_read(old[0], 0);
        send_read(old[1], 0);
        send_read(old[2], 0);
        for (int i = 0; i < 8; i++) begin
          send_atomic(OP_ADD, old[i % 2], 0, 0);
          send_write(old[i % 2], mask_t'(8'hff), 0);
        end
      end
      wait_idle(8000, "back-to-back writes");

      note("all banks evicting at once, with reads of each old line as its eviction is offered");
      media_stall_percent = 50;
      for (int round = 0; round < 8; round++) begin
        for (bank = 0; bank < BANKS; bank++) begin
          for (int j = 0; j < 4; j++) begin
            send_write(line_address(bank, 40 + round, tag_in(4000 + 8 * round + j, j + bank)), '1, 0);
          end
        end
        wait_idle(4000, "offered setup");
        for (int k = 0; k < 3; k++) begin
          for (bank = 0; bank < BANKS; bank++) begin
            send_write(line_address(bank, 40 + round, tag_in(4004 + 8 * round + k, k)), random_be(), 0);
          end
          for (bank = 0; bank < BANKS; bank++) begin
            for (int j = 0; j < 4; j++) begin
              send_read(line_address(bank, 40 + round, tag_in(4000 + 8 * round + j, j + bank)), 0);
            end
          end
        end
        wait_idle(8000, "read of an offered eviction");
      end
      media_stall_percent = 0;
      busy_mode = 0;
      register_flush("final flush");
    endtask

    // One outer bank streamed at one request every two cycles
    task run_stream();
      int outer[2];
      longint start_cycle;
      longint start_accepts;
      longint start_stalls;
      real rate;
      outer[0] = 3;
      outer[1] = 0;
      foreach (outer[i]) begin
        note($sformatf("bank %0d: a write every two cycles", outer[i]));
        for (int n = 0; n < 600; n++) begin
          send_write(line_address(outer[i], n % 64, tag_in(500 + (n / 64) % 3, n % 16)), random_be(), 1);
          if (n == 40) begin
            wait_queue_below(0);
            start_cycle = cycle;
            start_accepts = accept_count;
            start_stalls = stall_edges;
          end
          wait_queue_below(16);
        end
        wait_queue_below(0);
        rate = real'(accept_count - start_accepts) / real'(cycle - start_cycle);
        note($sformatf("bank %0d took %0.3f requests per cycle, %0d cycles waiting for host_req_ready", outer[i], rate,
                       stall_edges - start_stalls));
        if (stall_edges != start_stalls) begin
          error($sformatf("bank %0d streamed at one request every two cycles held the host port for %0d cycles", outer[i],
                          stall_edges - start_stalls));
        end
        wait_idle(2000, "stream");
      end
      register_flush("final flush");
    endtask

    // Line of a bank's staging fill, where index / 64 counts the ways of its set
    // Sets follow an odd stride and start from their own random tag, so that the staged lines differ in every address bit.
    // The inverted fill inverts the set, tag and partition of every line, so each staged-list entry holds each address bit
    // at 0 in one fill and at 1 in the other.
    function line_addr_t staging_line(int bank, int index, bit invert);
      int set = (37 * (index % 64)) % 64;
      int partition = (index + bank) % 16;
      longint tag = staging_tags[set] + longint'(index / 64);
      if (invert) begin
        set = 63 - set;
        partition = 15 - partition;
        tag = ~tag;
      end
      return line_address(bank, set, tag_in(tag, partition));
    endfunction

    // Fill the cache, the eviction slots and the staged lists with every partition busy, then read every staged line
    task staging_fill(bit invert);
      int per_bank;
      int waited;
      longint answered_before;
      string what;
      what = invert ? "inverted fill" : "fill";
      per_bank = 64 * WAYS + STAGED_ENTRIES + 4;
      busy_mode = 2;
      busy_value = '1;
      note($sformatf("%s, all partitions busy: %0d distinct lines per bank", what, per_bank));
      for (int index = 0; index < per_bank; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          send_write(staging_line(bank, index, invert), '1, 0);
        end
        wait_queue_below(8);
      end
      wait_idle(30000, $sformatf("staging %s: the cache and staging must absorb every line while the media is busy", what));
      note($sformatf("%0d lines absorbed, %0d media writes so far", accept_count, media_count));

      // Each bank's last four victims wait in eviction slots, which cannot be offered while the staged list is full.
      // A write to one of them must merge into the held slot and answer at once.
      note("writes to lines held in eviction slots while every partition is busy");
      for (int index = 16; index < 20; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          send_write(staging_line(bank, index, invert), random_be(), 0);
        end
      end
      wait_cycles(150);
      if (model.pending_count() != 0 || host_queue.size() != 0 || host_active) begin
        error($sformatf("%0d of %0d writes to lines in held eviction slots unanswered after 150 cycles",
                        model.pending_count() + host_queue.size() + host_active, 4 * BANKS));
      end

      // Line k left k-th, so it holds staged-list entry k, and each partition holds exactly one of them in every bank.
      // Freeing one partition at a time must answer exactly one waiting READ in each bank.
      note("reads of the line in every staged-list entry, freeing one partition at a time");
      answered_before = model.responses;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        int uninverted = invert ? PARTITIONS - 1 - partition : partition;
        for (int bank = 0; bank < BANKS; bank++) begin
          send_read(staging_line(bank, (uninverted - bank + PARTITIONS) % PARTITIONS, invert), 0);
        end
      end
      wait_cycles(100);
      if (model.responses != answered_before) begin
        error($sformatf("%0d reads of staged lines answered while every partition was busy", model.responses - answered_before));
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        busy_value[partition] = 1'b0;
        waited = 0;
        while (model.responses - answered_before < BANKS * (partition + 1) && waited < 1000) begin
          @(posedge ports.clk);
          waited++;
        end
        wait_cycles(60);
        if (model.responses - answered_before != BANKS * (partition + 1)) begin
          error($sformatf("partitions 0 to %0d free: %0d reads of staged lines answered, expected %0d", partition,
                          model.responses - answered_before, BANKS * (partition + 1)));
        end
      end
      wait_idle(2000, "reads of staged lines");
    endtask

    // All partitions busy until staging fills, then drain
    task run_staging();
      longint accepted_before;
      int waited;
      int per_bank;
      per_bank = 64 * WAYS + STAGED_ENTRIES + 4;
      foreach (staging_tags[set]) begin
        staging_tags[set] = {$urandom, $urandom};
      end
      staging_fill(1'b0);
      busy_value = '1;

      // probe how many more lines fit before the host port stalls
      accepted_before = accept_count;
      waited = 0;
      for (int index = 0; index < 64 && waited < 400; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          send_write(line_address(bank, index % 64, tag_in(800 + index / 64, bank)), '1, 0);
        end
        waited = 0;
        while (host_queue.size() > 4 && waited < 400) begin
          @(posedge ports.clk);
          waited++;
        end
      end
      wait_cycles(400);
      note($sformatf("%0d more lines taken before the host port stalled, %0d requests waiting", accept_count - accepted_before,
                     model.pending_count()));

      note("partitions toggling: staging drains");
      busy_mode = 1;
      busy_min = 4;
      busy_max = 30;
      idle_min = 10;
      idle_max = 60;
      wait_idle(30000, "staging drain");
      busy_mode = 0;
      register_flush("flush before the inverted fill");

      staging_fill(1'b1);
      busy_mode = 0;
      register_flush("flush before the single-bank fills");

      // Fill one bank at a time while every partition is busy, so its staged list fills while the staging buffer has room
      // The bank keeps its last four victims in eviction slots, and the READ of its first victim must wait for the media port.
      for (int bank = 0; bank < BANKS; bank++) begin
        note($sformatf("bank %0d alone: %0d distinct lines with every partition busy", bank, per_bank));
        busy_mode = 2;
        busy_value = '1;
        for (int index = 0; index < per_bank; index++) begin
          send_write(line_address(bank, index % 64, tag_in(((750 + index / 64) << 6) | 40, (index + bank) % 16)), '1, 0);
          wait_queue_below(8);
        end
        wait_idle(30000, "single-bank fill");
        send_read(line_address(bank, 0, tag_in((750 << 6) | 40, bank % 16)), 0);
        wait_cycles(100);
        if (model.pending_count() != 1) begin
          error($sformatf("bank %0d: the READ of its first victim answered while every partition was busy", bank));
        end
        busy_mode = 0;
        wait_idle(30000, "single-bank drain");
      end
      register_flush("final flush");
    endtask

    // Copies of the same addresses through staging and bypass under toggling busy inputs
    task run_order();
      line_addr_t lines[$];
      busy_mode = 1;
      busy_min = 1;
      busy_max = 12;
      idle_min = 1;
      idle_max = 12;
      media_stall_percent = 30;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int j = 0; j < 8; j++) begin
          lines.push_back(line_address(bank, 44 + bank, tag_in(900 + j, j < 4 ? 5 : 6 + j)));
        end
      end
      note($sformatf("%0d lines, eight to a set, with busy runs of 1 to 12 cycles", lines.size()));
      for (int n = 0; n < 5000; n++) begin
        line_addr_t addr = lines[$urandom_range(0, lines.size() - 1)];
        if ($urandom_range(0, 99) < 85) begin
          send_write(addr, random_be(), 0);
        end else begin
          send_read(addr, 0);
        end
        wait_queue_below(8);
        if (n % 1000 == 999) begin
          note($sformatf("%0d requests, %0d media writes", n + 1, media_count));
        end
      end
      wait_idle(20000, "order drain");
      busy_mode = 0;
      media_stall_percent = 0;
      register_flush("final flush");
    endtask

    // Fixed write burst, the same at every offset: ten writes to one set of bank 0 that fill it and evict, with the
    // host port stalled on the bank's credits, eight spread over the banks, and six to one line of bank 3
    function line_addr_t burst_line(int n);
      if (n < 10) begin
        return line_address(0, 9, tag_in(1300 + n % 6, n % 6));
      end
      if (n < 18) begin
        return line_address(n % 4, 20 + n % 4, tag_in(1310 + n / 4, n));
      end
      return line_address(3, 33, tag_in(1320, 5));
    endfunction

    // Warning at every offset of a write burst, and with a request held in the router
    task run_warn();
      line_addr_t touched[$];
      line_addr_t fresh[2];
      longint accepted_before;
      longint answered_ok;
      longint first_accept;
      int accepted_early;
      int offset;
      int phase;
      int phase_seen;
      int bursts;
      int stall_offsets;
      int stalled;
      bit stalled_now;
      string stall_text;
      bit burst_over;
      busy_mode = 1;
      busy_min = 4;
      busy_max = 30;
      idle_min = 10;
      idle_max = 60;

      // lines to read back after each flush
      fresh[0] = line_address(1, 41, tag_in(1330, 7));
      fresh[1] = line_address(2, 42, tag_in(1331, 8));
      for (int n = 0; n < 24; n++) begin
        bit seen = 1'b0;
        foreach (touched[i]) begin
          seen |= touched[i] == burst_line(n);
        end
        if (!seen) begin
          touched.push_back(burst_line(n));
        end
      end
      touched.push_back(fresh[0]);
      touched.push_back(fresh[1]);

      // A bank issues on every second edge, so each offset is taken with the first accept on an even and on an
      // odd edge after rst_n.
      offset = 0;
      bursts = 0;
      stall_offsets = 0;
      burst_over = 1'b0;
      while (!burst_over) begin
        burst_over = 1'b1;
        phase_seen = 0;
        for (phase = 0; phase < 2; phase++) begin

          // start the burst so that its first accept falls two edges later, on the chosen phase
          do begin
            @(posedge ports.clk);
            wait_ns(period_ns * 0.3);
          end while ((cycle - release_cycle) % 2 != phase);
          accepted_before = accept_count;
          answered_ok = model.status_count[ST_OK];
          for (int n = 0; n < 24; n++) begin
            send_write(burst_line(n), random_be(), 0);
          end

          // find the edge of the first accept, then wait out the offset
          do begin
            @(posedge ports.clk);
            wait_ns(period_ns * 0.3);
          end while (accept_count == accepted_before);
          first_accept = cycle;
          phase_seen |= 1 << ((first_accept - release_cycle) % 2);
          while (cycle < first_accept + offset) begin
            @(posedge ports.clk);
            wait_ns(period_ns * 0.3);
          end

          // stop after the first offset at which every write of the burst answered before the warning
          burst_over &= host_idle();
          accepted_early = int'(accept_count - accepted_before);
          stalled_now = last_stall_cycle == cycle;
          stall_text = "";
          if (stalled_now) begin
            stall_text = " with the host port stalled";
            stall_offsets++;
          end
          warning_rise();

          // requests after the warning: writes that hit, merge or allocate, and reads
          for (int n = 0; n < 8; n++) begin
            send_write(burst_line(3 * n), random_be(), 0);
            send_read(burst_line(3 * n + 1), 0);
          end
          send_write(fresh[0], random_be(), 0);
          send_write(fresh[1], '1, 0);
          power_fail_flush($sformatf("offset %0d", offset));
          note($sformatf("offset %0d, first accept on edge %0d after rst_n: %0d writes accepted before the warning%s, then %0d requests that may complete and %0d that must answer HALTED, %0d answered OK",
                         offset, first_accept - release_cycle, accepted_early, stall_text, warn_window_accepts,
                         warn_halted_accepts, model.status_count[ST_OK] - answered_ok));
          if (warn_halted_accepts == 0) begin
            error($sformatf("offset %0d: no request was accepted that must answer HALTED", offset));
          end
          lower_warning();
          resume(1'b1, $sformatf("offset %0d", offset));

          // Read every line back. The flush left the cache empty, so a held byte comes from a write that answered
          // HALTED but took effect.
          foreach (touched[i]) begin
            send_read(touched[i], 0);
          end
          wait_idle(2000, $sformatf("offset %0d, reads after the flush", offset));
          bursts++;
        end
        if (phase_seen != 3) begin
          error($sformatf("offset %0d: the two bursts did not start on an even and an odd edge", offset));
        end
        offset++;
        if (offset > 200) begin
          error("the write burst did not end within 200 cycles of its first accept");
          break;
        end
      end

      // The counters add up over every burst, so one check covers them all
      check_counters("write bursts");
      note($sformatf("warning raised at %0d offsets of the burst on both phases, %0d bursts, %0d of them with the host port stalled",
                     offset, bursts, stall_offsets));
      if (stall_offsets == 0) begin
        error("the warning never rose while the host port was stalled on credits");
      end

      note("warning with a request held in the router and the host taking no responses");
      rsp_hold = 1'b1;
      for (int n = 0; n < 16; n++) begin
        send_write(line_address(1, n, tag_in(1800 + n, n)), random_be(), 0);
      end
      stalled = 0;
      for (int c = 0; c < 3000 && stalled < 12; c++) begin
        @(posedge ports.clk);
        stalled = (ports.host_req_valid && !host_req_ready) ? stalled + 1 : 0;
      end
      if (stalled < 12) begin
        error("the host port never stalled with 16 requests to bank 1 and no responses taken");
      end
      note($sformatf("host port stalled with %0d requests accepted and unanswered", model.pending_count()));
      raise_warning();
      for (int n = 0; n < 4; n++) begin
        send_read(line_address(2, n, tag_in(1800 + n, n)), 0);
      end
      power_fail_flush_held();
      lower_warning();
      resume(1'b1, "router hold");
      check_counters("router hold");
    endtask

    // Flush must finish while the host takes no responses
    task power_fail_flush_held();
      logic [31:0] status;
      repeat (3) @(posedge ports.apb_clk);
      reg_read(REG_STATUS, status);
      if (!status[HALTED] || !(status[FLUSHING] || status[FLUSH_DONE])) begin
        error($sformatf("router hold: after the warning STATUS is 0x%02h", status));
      end
      poll_flush_done(400, status);
      note($sformatf("flush done with host_rsp_ready low and %0d requests unanswered", model.pending_count()));
      rsp_hold = 1'b0;
      check_flushed("router hold");
    endtask

    // Register flush, warnings during sweeps, and the RESUME rules
    task run_flush();
      line_addr_t pool[$];
      logic [31:0] status;
      for (int i = 0; i < 256; i++) begin
        pool.push_back(line_address(i % 4, (i / 4) % 64, tag_in(1400 + i / 256, i % 16)));
      end
      busy_mode = 1;

      note("register flush with reads arriving during the sweep");
      foreach (pool[i]) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(8000, "flush fill");
      model.set_halt_possible();
      reg_write(REG_CTRL, CTRL_FLUSH);
      for (int i = 0; i < 48; i++) begin
        send_read(pool[$urandom_range(0, pool.size() - 1)], 2);
      end
      poll_flush_done(400, status);
      check_flushed("register flush");
      reg_read(REG_STATUS, status);
      if (status[HALTED]) begin
        error($sformatf("register flush done, but STATUS 0x%02h shows HALTED", status));
      end
      model.clear_halt_possible();
      for (int i = 0; i < 32; i++) begin
        send_read(pool[i], 0);
      end
      wait_idle(4000, "reads after flush");

      note("warning that falls in the middle of the sweep, RESUME during the flush");
      foreach (pool[i]) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(8000, "refill");
      raise_warning();
      wait_cycles(150);
      reg_read(REG_STATUS, status);
      if (!status[FLUSHING]) begin
        error($sformatf("150 cycles after the warning STATUS is 0x%02h, expected FLUSHING", status));
      end
      lower_warning();
      resume(1'b0, "RESUME during the flush");
      for (int i = 0; i < 16; i++) begin
        send_write(pool[i], random_be(), 1);
      end
      poll_flush_done(400, status);
      check_flushed("warning that fell mid-sweep");
      resume(1'b1, "after the flush");

      note("second warning while PF_LATCHED, RESUME with the warning high");
      for (int i = 0; i < 64; i++) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(4000, "writes before the warning");
      raise_warning();
      power_fail_flush("first warning");
      lower_warning();
      wait_cycles(20);
      raise_warning();
      repeat (6) @(posedge ports.apb_clk);
      reg_read(REG_STATUS, status);
      if (status[FLUSHING] || !status[FLUSH_DONE] || !status[HALTED]) begin
        error($sformatf("a second warning while PF_LATCHED changed STATUS to 0x%02h", status));
      end
      resume(1'b0, "RESUME with the warning high");
      lower_warning();
      resume(1'b1, "RESUME with the warning low");

      note("warning after RESUME starts a new flush");
      for (int i = 64; i < 160; i++) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(4000, "writes after RESUME");
      raise_warning();
      power_fail_flush("warning after RESUME");
      lower_warning();
      resume(1'b1, "after the new flush");

      note("warning during a register flush keeps intake halted");
      for (int i = 0; i < 128; i++) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(4000, "writes before the register flush");
      model.set_halt_possible();
      reg_write(REG_CTRL, CTRL_FLUSH);
      wait_cycles(60);
      raise_warning();
      lower_warning();
      poll_flush_done(400, status);
      check_flushed("register flush with a warning");
      reg_read(REG_STATUS, status);
      if (!status[HALTED] || !status[PF_LATCHED]) begin
        error($sformatf("warning during a register flush: STATUS 0x%02h after done, expected HALTED and PF_LATCHED", status));
      end
      send_write(pool[3], random_be(), 0);
      wait_idle(1000, "write while latched");
      resume(1'b1, "after the register flush with a warning");

      note("host takes no responses while a power-fail flush runs");
      for (int i = 0; i < 96; i++) begin
        send_write(pool[i], random_be(), 0);
        send_read(pool[(i * 5) % 256], 0);
      end
      wait_cycles(30);
      rsp_hold = 1'b1;
      wait_cycles(30);
      raise_warning();
      power_fail_flush_held();
      lower_warning();
      resume(1'b1, "held host");
      busy_mode = 0;
      check_counters("flush");
    endtask

    // Record the media writes and answers of a halt case's lines
    function void halt_media(line_addr_t addr, line_t data, mask_t mask);
      halt_line_t entry = halt_lines[addr];
      entry.media_writes = entry.media_writes + 1;
      for (int b = 0; b < MASK_W; b++) begin
        if (mask[b]) begin
          entry.media_data[8*b +: 8] = byte_of(data, b);
        end
      end
      entry.media_mask = entry.media_mask | mask;
      halt_lines[addr] = entry;
    endfunction

    function void halt_answer(request_t request, logic [STATUS_W-1:0] status, mask_t mask);
      halt_line_t entry = halt_lines[request.addr];
      if (request.opcode == OP_WRITE) begin
        entry.answered = 1'b1;
        entry.status = status;
      end else if (request.opcode == OP_READ) begin
        entry.read_done = 1'b1;
        entry.read_mask = mask;
      end
      halt_lines[request.addr] = entry;
    endfunction

    // Wait for the next edge of clk and for the monitor to sample it
    task sampled_edge();
      @(posedge ports.clk);
      #0.1;
    endtask

    // Full-line writes to bank 1, one set each, more than its response path holds, with no responses taken until the
    // halt has ended. Edges are counted from the first accept (E0).
    task halt_case(bit power_fail, line_addr_t base);
      line_addr_t lines[$];
      string what;
      string reason;
      logic [31:0] status;
      mask_t expected;
      longint start_accepts;
      longint first_accept;
      longint last_early;
      longint halt_start;
      longint halt_sure;
      longint halt_until;
      longint issued;
      int accepted_early;
      int accepted_halted;
      int polls;
      int flushed;
      int halted_early;
      int halted_late;
      int executed_late;
      int left_out;
      bit in_flush;
      bit flagged[line_addr_t];

      what = power_fail ? "warning" : "CTRL.FLUSH";
      halt_lines.delete();
      for (int n = 0; n < 24; n++) begin
        halt_line_t entry;
        entry.accept_cycle = -1;
        entry.data = '0;
        entry.answered = 1'b0;
        entry.status = ST_OK;
        entry.read_done = 1'b0;
        entry.read_mask = '0;
        entry.media_writes = 0;
        entry.media_data = '0;
        entry.media_mask = '0;
        entry.flushed_data = '0;
        entry.flushed_mask = '0;
        lines.push_back(base + line_addr_t'(n) * line_addr_t'(12'h104));
        halt_lines[lines[n]] = entry;
      end

      // stop taking responses, then offer the writes back to back
      rsp_hold = 1'b1;
      wait_cycles(2);
      start_accepts = accept_count;
      foreach (lines[n]) begin
        send_write(lines[n], '1, 0);
      end
      while (accept_count == start_accepts) begin
        sampled_edge();
      end
      first_accept = cycle;

      // wait until no write has been accepted for 60 edges
      while (since_accept < 60 && cycle < first_accept + 3000) begin
        sampled_edge();
      end
      accepted_early = int'(accept_count - start_accepts);
      last_early = cycle - since_accept;
      note($sformatf("%s case: %0d writes to bank 1 accepted from E0 to E0+%0d, then host_req_ready 0 for %0d edges",
                     what, accepted_early, last_early - first_accept, since_accept));
      if (!host_active) begin
        error($sformatf("%s case: the host port took all %0d writes with no response taken, so none waits for bank 1",
                        what, accepted_early));
      end

      // halt intake
      if (power_fail) begin
        raise_warning();
        halt_start = cycle;
        halt_sure = cycle + HALT_EDGE;
        repeat (3) @(posedge ports.apb_clk);
        reg_read(REG_STATUS, status);
        if (!status[HALTED] || !status[PF_LATCHED] || !(status[FLUSHING] || status[FLUSH_DONE])) begin
          error($sformatf("%s case: after the warning STATUS is 0x%02h, expected HALTED, FLUSHING and PF_LATCHED", what,
                          status));
        end
      end else begin
        halt_start = cycle;
        model.set_halt_possible();
        reg_write(REG_CTRL, CTRL_FLUSH);
        reg_read(REG_STATUS, status);
        halt_sure = cycle + 1;
        if (!status[HALTED] || !(status[FLUSHING] || status[FLUSH_DONE])) begin
          error($sformatf("%s case: after CTRL.FLUSH STATUS is 0x%02h, expected HALTED and FLUSHING", what, status));
        end
      end
      note($sformatf("%s case: halt requested at E0+%0d, certain from E0+%0d", what, halt_start - first_accept,
                     halt_sure - first_accept));

      // Poll until the flush is done. The halt was up at least until the last read that saw it began.
      halt_until = halt_start;
      polls = 0;
      do begin
        issued = cycle;
        reg_read(REG_STATUS, status);
        if (status[HALTED]) begin
          halt_until = issued;
        end
        polls++;
      end while (!status[FLUSH_DONE] && polls < 400);
      if (!status[FLUSH_DONE]) begin
        error($sformatf("%s case: STATUS.FLUSH_DONE not set after %0d polls (STATUS 0x%02h)", what, polls, status));
        verdict();
      end
      foreach (lines[n]) begin
        halt_lines[lines[n]].flushed_data = halt_lines[lines[n]].media_data;
        halt_lines[lines[n]].flushed_mask = halt_lines[lines[n]].media_mask;
      end
      accepted_halted = int'(accept_count - start_accepts) - accepted_early;
      note($sformatf("%s case: flush done at E0+%0d with STATUS 0x%02h and %0d writes unanswered, of which %0d accepted after the halt began",
                     what, cycle - first_accept, status, model.pending_count(), accepted_halted));
      if (accepted_halted == 0) begin
        error($sformatf("%s case: no write was accepted after the halt began", what));
      end

      // end the halt with the responses still held back
      if (power_fail) begin
        if (!status[HALTED] || !status[PF_LATCHED]) begin
          error($sformatf("%s case: power-fail flush done, but STATUS 0x%02h shows intake running", what, status));
        end
        lower_warning();
        halt_until = cycle;
        resume(1'b1, $sformatf("%s case", what));
      end else if (status[HALTED]) begin
        error($sformatf("%s case: register flush done, but STATUS 0x%02h still shows HALTED", what, status));
      end else begin
        model.clear_halt_possible();
      end
      wait_cycles(20);
      note($sformatf("%s case: halt over with %0d writes unanswered, host_rsp_ready rises at E0+%0d", what,
                     model.pending_count(), cycle - first_accept));
      rsp_hold = 1'b0;
      wait_idle(4000, $sformatf("%s case, answers", what));

      // A write accepted before the halt ended answers OK only if the flush took its line
      flushed = 0;
      halted_early = 0;
      halted_late = 0;
      executed_late = 0;
      left_out = 0;
      foreach (lines[n]) begin
        halt_line_t entry = halt_lines[lines[n]];
        string where = $sformatf("%s case: WRITE %0d (addr 0x%0h) accepted at E0+%0d", what, n, lines[n],
                                 entry.accept_cycle - first_accept);
        if (entry.accept_cycle < 0 || !entry.answered) begin
          error($sformatf("%s case: WRITE %0d (addr 0x%0h) was not accepted and answered", what, n, lines[n]));
          continue;
        end
        in_flush = entry.flushed_mask == '1 && entry.flushed_data == entry.data;
        if (entry.accept_cycle >= halt_sure && entry.accept_cycle <= halt_until && entry.status != ST_HALTED) begin
          error($sformatf("%s, while intake was halted, answered %s instead of HALTED", where, status_name(entry.status)));
          flagged[lines[n]] = 1'b1;
        end
        if (entry.accept_cycle > halt_start && entry.accept_cycle <= halt_until) begin
          note($sformatf("%s case: WRITE %0d accepted at E0+%0d, after the halt began, answered %s", what, n,
                         entry.accept_cycle - first_accept, status_name(entry.status)));
        end
        if (entry.status == ST_OK && entry.accept_cycle <= halt_until) begin
          if (in_flush) begin
            flushed++;
          end else begin
            error($sformatf("%s, before the halt ended, answered OK, but the flush did not write its line (media mask 0x%016h), so it executed after the halt",
                            where, entry.flushed_mask));
            flagged[lines[n]] = 1'b1;
          end
        end
        if (entry.status == ST_OK && entry.accept_cycle > halt_until) begin
          executed_late++;
        end
        if (entry.status == ST_HALTED && entry.accept_cycle <= halt_start) begin
          halted_early++;
        end
        if (entry.status == ST_HALTED && entry.accept_cycle > halt_start) begin
          halted_late++;
        end
        if (entry.accept_cycle < last_early && !(entry.status == ST_OK && in_flush)) begin
          left_out++;
        end
      end
      note($sformatf("%s case: %0d writes answered OK and were in the flush, %0d accepted before the halt and %0d after it answered HALTED, %0d accepted after the halt executed",
                     what, flushed, halted_early, halted_late, executed_late));

      // The newest write before the halt may wait in the router, so an earlier one must have waited in bank 1
      if (left_out == 0) begin
        error($sformatf("%s case: every write before the one accepted at E0+%0d was in the flush, so none waited in bank 1 across the halt",
                        what, last_early - first_accept));
      end

      // Read every line back. Only writes accepted after the halt ended may still be held, and a line already reported
      // above is left out.
      foreach (lines[n]) begin
        send_read(lines[n], 0);
      end
      wait_idle(2000, $sformatf("%s case, reads", what));
      foreach (lines[n]) begin
        halt_line_t entry = halt_lines[lines[n]];
        if (flagged.exists(lines[n])) begin
          continue;
        end
        expected = '0;
        reason = "its write was accepted before the halt ended and the flush left the cache empty";
        if (entry.status == ST_HALTED) begin
          reason = "its write answered HALTED";
        end else if (entry.accept_cycle > halt_until) begin
          expected = '1;
          reason = "its write executed after the halt";
        end
        if (!entry.read_done) begin
          error($sformatf("%s case: READ of addr 0x%0h not answered", what, lines[n]));
        end else if (entry.read_mask != expected) begin
          error($sformatf("%s case: READ of addr 0x%0h answered mask 0x%016h, expected 0x%016h because %s", what, lines[n],
                          entry.read_mask, expected, reason));
        end
      end

      // A write answered HALTED reaches the media in no flush
      register_flush($sformatf("%s case, second flush", what));
      foreach (lines[n]) begin
        halt_line_t entry = halt_lines[lines[n]];
        if (entry.status == ST_HALTED && entry.media_writes != 0) begin
          error($sformatf("%s case: WRITE %0d (addr 0x%0h) answered HALTED, but media_wr took its line %0d times", what, n,
                          lines[n], entry.media_writes));
        end
      end
      halt_lines.delete();
    endtask

    // Requests waiting in bank 1 and in the router when intake halts, answered after the halt has ended
    task run_held();
      note("CTRL.FLUSH with writes waiting in bank 1 and in the router, flush done before the host takes responses");
      halt_case(1'b0, 46'h50001);
      note("warning with writes waiting in bank 1 and in the router, CTRL.RESUME before the host takes responses");
      halt_case(1'b1, 46'h60001);
      check_counters("held");
    endtask

    // Wear lookups to one wear SRAM every cycle while a read waits on a staged line
    task run_wear();
      line_addr_t target;
      longint stream_index;
      bit read_done;
      int waited;
      // partition 5 has addr[9:8] = 1, like every line of this run
      busy_mode = 2;
      busy_value = 16'h0020;
      target = line_address(0, 20, tag_in(1600, 5));
      note("stage a line of bank 0 behind busy partition 5");
      send_write(target, '1, 0);
      for (int j = 1; j < 10; j++) begin
        send_write(line_address(0, 20, tag_in(1600 + j, 5)), '1, 0);
      end
      wait_idle(4000, "staging the target");
      send_read(target, 0);
      read_done = 1'b0;
      stream_index = 0;
      note("writes every cycle to banks 1 to 3 with addr[9:8] = 1, media writes completing");
      for (int c = 0; c < 4000; c++) begin
        while (host_queue.size() < 4) begin
          send_write(line_address(1 + int'(stream_index % 3), int'((stream_index / 3) % 64),
                                  tag_in(64'h2000 + stream_index, 1 + 4 * $urandom_range(0, 3))), '1, 0);
          stream_index++;
          if (stream_index % 3 == 0) begin
            send_write(line_address(1 + int'(stream_index % 3), 7, tag_in(64'h1700 + $urandom_range(0, 7), 13)),
                       random_be(), 0);
          end
        end
        @(posedge ports.clk);
        if (c == 300) begin
          note("partition 5 free");
          busy_value = '0;
        end
        if (c > 300 && model.bank_queue[0].size() == 0 && !read_done) begin
          read_done = 1'b1;
          note($sformatf("read of the staged line answered %0d cycles after partition 5 was freed", c - 300));
        end
        if (c > 1500 && read_done) begin
          break;
        end
      end
      if (model.bank_queue[0].size() != 0) begin
        error("read of a staged line still waiting after 3700 cycles of wear-table lookups");
      end
      note($sformatf("%0d media writes so far", media_count));
      wait_idle(8000, "wear drain");
      busy_mode = 0;
      register_flush("flush before the victim cases");

      note("victim choice by age, busy state and weights");
      victim_cases();
      busy_mode = 0;
      register_flush("flush before the wear cases");

      note("victim choice by wear estimate");
      wear_cases();

      note("wear counts through a crowded increment queue");
      wear_queue_cases();
      note($sformatf("%0d victim choices checked", victims_checked));
      busy_mode = 0;
      register_flush("final flush");
    endtask

    // Resets alone and together, in mid-traffic, and in each cycle of an APB access
    task run_reset();
      line_addr_t pool[$];
      logic [31:0] value;
      logic [31:0] rdata;
      bit slverr;
      int cycles;
      bit aborted;
      int normal;
      for (int i = 0; i < 64; i++) begin
        pool.push_back(line_address(i % 4, $urandom_range(0, 63), tag_in(1900 + i, $urandom_range(0, 15))));
      end
      busy_mode = 1;
      media_stall_percent = 20;
      rsp_stall_percent = 20;

      // core reset alone in mid-traffic, at several points of a cycle
      for (int trial = 0; trial < 4; trial++) begin
        note($sformatf("rst_n alone in mid-traffic, %0.2f of a cycle after an edge", 0.05 + 0.3 * trial));
        reg_write(REG_WEIGHTS, 32'h0000_2032);
        reg_write(REG_SENSOR_CTRL, 32'h0000_0061);
        for (int i = 0; i < 40; i++) begin
          send_random_op(pool[$urandom_range(0, pool.size() - 1)], 0);
        end
        wait_cycles(15 + 7 * trial);
        pulse_core_reset(period_ns * (0.05 + 0.3 * trial));
        for (int i = 0; i < 8; i++) begin
          send_random_op(pool[$urandom_range(0, pool.size() - 1)], 0);
        end
        wait_ready(INIT_CYCLES + 100);
        if (!first_accept_checked) begin
          error("no request was waiting in the first cycle host_req_ready was 1");
        end
        wait_idle(4000, "after core reset");
        reg_expect(REG_APB_STATUS, 32'h1, 32'h0, "APB_STATUS after core reset");
        reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.INIT_DONE after core reset");
        reg_expect(REG_WEIGHTS, 32'hff33, 32'h4011, "WEIGHTS after core reset");
        reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h61, "SENSOR_CTRL after core reset alone");
        check_counters("after core reset");
      end

      // core reset while a flush sweep streams lines to the media port, after which the cache must hold nothing
      for (int trial = 0; trial < 3; trial++) begin
        note($sformatf("rst_n %0d cycles into a register flush of 256 lines", 30 + 41 * trial));
        for (int i = 0; i < 256; i++) begin
          send_write(line_address(i % 4, (i / 4) % 64, tag_in(2300 + trial, i % 16)), '1, 0);
          wait_queue_below(8);
        end
        wait_idle(4000, "writes before the flush");
        model.set_halt_possible();
        reg_write(REG_CTRL, CTRL_FLUSH);
        wait_cycles(30 + 41 * trial);
        pulse_core_reset(period_ns * (0.2 + 0.3 * trial));
        wait_ready(INIT_CYCLES + 100);
        reg_expect(REG_STATUS, 32'h3f, 32'h1, "STATUS after rst_n cut a flush");
        check_counters("after rst_n cut a flush");
        for (int n = 0; n < 16; n++) begin
          int i = (37 * n) % 256;
          send_read(line_address(i % 4, (i / 4) % 64, tag_in(2300 + trial, i % 16)), 0);
        end
        wait_idle(4000, "reads after rst_n cut a flush");
      end

      // APB reset alone in mid-traffic, with an access right after it
      for (int trial = 0; trial < 3; trial++) begin
        note("apb_rst_n alone in mid-traffic");
        reg_write(REG_WEIGHTS, 32'h0000_3021 + trial);
        reg_write(REG_SENSOR_CTRL, 32'h0000_0030);
        for (int i = 0; i < 40; i++) begin
          send_random_op(pool[$urandom_range(0, pool.size() - 1)], 0);
        end
        wait_cycles(10);
        pulse_apb_reset(1.0 + 3.0 * trial);
        reg_expect(REG_ID, 32'hffff_ffff, 32'h5743_4301, "ID in the first access after apb_rst_n");
        reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h81, "SENSOR_CTRL after apb_rst_n");
        reg_expect(REG_WEIGHTS, 32'hff33, 32'h0000_3021 + trial, "WEIGHTS after apb_rst_n alone");
        wait_idle(4000, "traffic across apb_rst_n");
        check_counters("after apb_rst_n");
      end

      // both together in mid-traffic
      note("both resets together in mid-traffic");
      for (int i = 0; i < 40; i++) begin
        send_random_op(pool[$urandom_range(0, pool.size() - 1)], 0);
      end
      wait_cycles(12);
      @(posedge ports.apb_clk);
      #2.1;
      ports.rst_n = 1'b0;
      ports.apb_rst_n = 1'b0;
      #(APB_RST_MIN_NS);
      ports.apb_rst_n = 1'b1;
      fork
        begin
          wait_ns(rst_len_ns - APB_RST_MIN_NS);
          ports.rst_n = 1'b1;
        end
      join_none
      reg_expect(REG_ID, 32'hffff_ffff, 32'h5743_4301, "ID in the first access after both resets");
      send_write(pool[0], '1, 0);
      wait_ready(INIT_CYCLES + 100);
      if (!first_accept_checked) begin
        error("no request was waiting in the first cycle host_req_ready was 1");
      end
      wait_idle(4000, "after both resets");
      reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h81, "SENSOR_CTRL after both resets");
      reg_expect(REG_WEIGHTS, 32'hff33, 32'h4011, "WEIGHTS after both resets");
      check_counters("after both resets");

      // core reset in each cycle of a core-register read and write
      // Every outcome is judged against the usual length of the access, and the APB outputs must move only at apb_clk
      // edges, since the APB side sees rst_n only through its synchronizer.
      media_stall_percent = 0;
      rsp_stall_percent = 0;
      apb_outputs_watched = 1'b1;
      reg_write(REG_WEIGHTS, 32'h0000_1012);
      apb_access(1'b0, REG_WEIGHTS, 0, rdata, slverr, normal, aborted);
      for (int access = 0; access < 2; access++) begin
        bit write = access == 1;
        int usual;
        apb_access(write, REG_WEIGHTS, 32'h0000_1012, rdata, slverr, usual, aborted);
        note($sformatf("rst_n in each of the %0d cycles of a core-register %s", usual, access_name(write)));
        for (int k = 0; k <= usual; k++) begin
          real fall_ns;
          real done_ns;
          real usual_ns;
          reg_write(REG_WEIGHTS, 32'h0000_1012);
          fall_ns = 0.0;
          apb_start(write, REG_WEIGHTS, 32'h0000_3322);
          fork
            begin
              wait_apb_start();
              wait_ns(apb_start_ns + APB_PERIOD_NS * k + 4.3 - $realtime);
              fall_ns = $realtime;
              ports.rst_n = 1'b0;
              wait_ns(rst_len_ns);
              ports.rst_n = 1'b1;
            end
          join_none
          apb_finish(rdata, slverr, cycles, aborted);
          done_ns = apb_done_ns;
          usual_ns = apb_start_ns + APB_PERIOD_NS * usual;
          while (fall_ns == 0.0) begin
            @(posedge ports.clk);
          end
          check_reset_cut($sformatf("core-register %s with rst_n %0.1f ns into it", access_name(write),
                                    fall_ns - apb_start_ns), write, fall_ns, usual_ns, 32'h0000_1012, done_ns, rdata,
                          slverr, aborted);
          while (!ports.rst_n) begin
            @(posedge ports.clk);
          end
          wait_ready(INIT_CYCLES + 100);
        end
      end

      // core reset in each cycle of the second of two core-register reads with no idle cycle between them
      // The second one starts while the acknowledge of the first is still on its way back through the synchronizer.
      begin
        logic [31:0] first_data;
        bit first_slverr;
        int first_cycles;
        bit first_aborted;
        int usual;
        reg_write(REG_WEIGHTS, 32'h0000_1012);
        apb_start(1'b0, REG_WEIGHTS, 32'h0);
        apb_start(1'b0, REG_WEIGHTS, 32'h0);
        apb_finish(first_data, first_slverr, first_cycles, first_aborted);
        apb_finish(rdata, slverr, usual, aborted);
        note($sformatf("rst_n in each of the %0d cycles of a core-register read right behind another", usual));
        for (int k = 0; k <= usual; k++) begin
          real fall_ns;
          real usual_ns;
          reg_write(REG_WEIGHTS, 32'h0000_1012);
          fall_ns = 0.0;
          apb_start(1'b0, REG_WEIGHTS, 32'h0);
          apb_start(1'b0, REG_WEIGHTS, 32'h0);
          fork
            begin
              wait_apb_start();
              wait_ns(apb_start_ns + APB_PERIOD_NS * k + 4.3 - $realtime);
              fall_ns = $realtime;
              ports.rst_n = 1'b0;
              wait_ns(rst_len_ns);
              ports.rst_n = 1'b1;
            end
          join_none
          apb_finish(first_data, first_slverr, first_cycles, first_aborted);
          if (first_aborted || first_slverr || first_data != 32'h0000_1012) begin
            error($sformatf("core-register read ahead of a reset answered 0x%08h, pslverr %0b, aborted %0b", first_data,
                            first_slverr, first_aborted));
          end
          apb_finish(rdata, slverr, cycles, aborted);
          usual_ns = apb_start_ns + APB_PERIOD_NS * usual;
          while (fall_ns == 0.0) begin
            @(posedge ports.clk);
          end
          check_reset_cut($sformatf("second core-register read with rst_n %0.1f ns into it", fall_ns - apb_start_ns), 1'b0,
                          fall_ns, usual_ns, 32'h0000_1012, apb_done_ns, rdata, slverr, aborted);
          while (!ports.rst_n) begin
            @(posedge ports.clk);
          end
          wait_ready(INIT_CYCLES + 100);
        end
      end

      // core-register reads close after the end of a core reset
      // rst_n rises 4.3 ns after an apb_clk edge. In the first pass the first read starts at the next edge, so its setup
      // phase ends while APB_STATUS.CORE_RESET still reads 1, and in the second pass one edge later. An APB_STATUS read
      // and a second core-register read follow it.
      note("core-register reads while APB_STATUS.CORE_RESET still shows a core reset that has ended");
      for (int lead = 1; lead <= 2; lead++) begin
        real rise_ns;
        logic [11:0] order[3];
        order = '{REG_WEIGHTS, REG_APB_STATUS, REG_WEIGHTS};
        reg_write(REG_WEIGHTS, 32'h0000_1012);
        @(posedge ports.apb_clk);
        #4.3;
        ports.rst_n = 1'b0;
        wait_ns(rst_len_ns);
        @(posedge ports.apb_clk);
        #4.3;
        ports.rst_n = 1'b1;
        rise_ns = $realtime;
        repeat (lead - 1) @(posedge ports.apb_clk);
        #0.1;
        foreach (order[i]) begin
          apb_start(1'b0, order[i], 32'h0);
        end
        foreach (order[i]) begin
          apb_finish(rdata, slverr, cycles, aborted);
          check_after_rise(order[i], rise_ns, 32'h0000_4011, apb_done_ns, rdata, slverr, cycles, aborted);
        end
        wait_ready(INIT_CYCLES + 100);
      end
      apb_outputs_watched = 1'b0;

      // APB reset in each cycle of a core-register write
      note("apb_rst_n in each cycle of a core-register write");
      for (int k = 0; k <= normal; k++) begin
        bit pulse_done;
        reg_write(REG_WEIGHTS, 32'h0000_0010 + k);
        pulse_done = 1'b0;
        apb_start(1'b1, REG_WEIGHTS, 32'h0000_3130);
        fork
          begin
            wait_apb_start();
            wait_ns(apb_start_ns + APB_PERIOD_NS * k + 6.1 - $realtime);
            ports.apb_rst_n = 1'b0;
            #(APB_RST_MIN_NS);
            ports.apb_rst_n = 1'b1;
            pulse_done = 1'b1;
          end
        join_none
        apb_finish(rdata, slverr, cycles, aborted);
        while (!pulse_done) begin
          @(posedge ports.apb_clk);
        end
        reg_read(REG_WEIGHTS, value);
        if ((value & 32'hff33) != 32'h3130 && (value & 32'hff33) != ((32'h0010 + k) & 32'hff33)) begin
          error($sformatf("core-register write cut by apb_rst_n in cycle %0d left WEIGHTS 0x%08h", k, value));
        end
      end

      // Enter and leave scan mode only while rst_n is low, and send no traffic in it, because the open clock gates change
      // the function. The APB side's copy of rst_n has no scan bypass, so CORE_RESET still changes at the second apb_clk
      // edge after rst_n, and a read registers it at the edge after that.
      note("rst_n with scan_mode 1: APB_STATUS.CORE_RESET follows the port two apb_clk edges late");
      @(posedge ports.clk);
      wait_ns(period_ns * 0.4);
      ports.rst_n = 1'b0;
      wait_ns(period_ns);
      ports.scan_mode = 1'b1;
      wait_ns(rst_len_ns);
      reg_expect(REG_APB_STATUS, 32'hffff_ffff, 32'h1, "APB_STATUS during core reset in scan mode");

      // Raise and lower rst_n twice in scan mode, under three back-to-back APB_STATUS reads
      // In the first rise and fall rst_n moves 5 ns after the edge that starts the first read, so the reads register
      // their data at the first, third and fifth edge after the change. In the second it moves one cycle later, which
      // gives an edge before the change, the second and the fourth. The three reads outlast the minimum core reset.
      for (int pass = 0; pass < 4; pass++) begin
        bit level = pass % 2 == 0;
        int lead = 1 + pass / 2;
        bit reset_before;
        real change_ns;
        string change = level ? "rst_n rose" : "rst_n fell";
        apb_start(1'b0, REG_APB_STATUS, 32'h0);
        wait_apb_start();
        apb_start(1'b0, REG_APB_STATUS, 32'h0);
        apb_start(1'b0, REG_APB_STATUS, 32'h0);
        wait_ns(apb_start_ns + APB_PERIOD_NS * (lead - 1) + 5.0 - $realtime);
        reset_before = !ports.rst_n;
        ports.rst_n = level;
        change_ns = $realtime;
        for (int n = 0; n < 3; n++) begin
          int data_edge;
          logic [31:0] expected;
          string what;
          apb_finish(rdata, slverr, cycles, aborted);
          data_edge = edge_after(change_ns, apb_done_ns - (cycles - 1) * APB_PERIOD_NS);
          expected = '0;
          expected[0] = data_edge <= APB_SYNC_CYCLES ? reset_before : !reset_before;
          what = $sformatf("APB_STATUS in scan mode with its data registered at %s", edge_name(data_edge, change));
          note($sformatf("%s: expected pslverr 0 data 0x%08h, seen pslverr %0b data 0x%08h in %0d cycles", what, expected,
                         slverr, rdata, cycles));
          if (aborted) begin
            error($sformatf("%s was aborted", what));
          end else if (slverr || rdata != expected) begin
            error($sformatf("%s: expected pslverr 0 data 0x%08h, seen pslverr %0b data 0x%08h", what, expected, slverr,
                            rdata));
          end else if (cycles != 2) begin
            error($sformatf("%s took %0d cycles; an APB-domain register completes in the first access cycle", what, cycles));
          end
        end
      end

      // Leave scan mode during the last core reset
      note("scan_mode 0 during a core reset: APB_STATUS.CORE_RESET reads 0 once the core is up");
      wait_ns(period_ns);
      ports.scan_mode = 1'b0;
      wait_ns(rst_len_ns);
      ports.rst_n = 1'b1;
      wait_ready(INIT_CYCLES + 100);
      reg_expect(REG_APB_STATUS, 32'hffff_ffff, 32'h0, "APB_STATUS after leaving scan mode");

      note("final traffic and flush");
      foreach (pool[i]) begin
        send_write(pool[i], random_be(), 0);
      end
      wait_idle(4000, "reset final traffic");
      busy_mode = 0;
      register_flush("final flush");
    endtask

    // Every register, reset values, unmapped addresses, and access during core reset
    task run_regs();
      logic [11:0] unmapped[$];
      logic [31:0] value;
      note("reset values");
      reg_expect(REG_ID, 32'hffff_ffff, 32'h5743_4301, "ID");
      reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h81, "SENSOR_CTRL");
      reg_expect(REG_SENSOR_LEVEL, 32'hff, 32'h0, "SENSOR_LEVEL");
      reg_expect(REG_APB_STATUS, 32'h1, 32'h0, "APB_STATUS");
      reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL");
      reg_expect(REG_STATUS, 32'h3f, 32'h1, "STATUS");
      reg_expect(REG_WEIGHTS, 32'hff33, 32'h4011, "WEIGHTS");
      reg_expect(REG_MEDIA_WRITES, 32'hffff_ffff, 32'h0, "MEDIA_WRITES");
      reg_expect(REG_HALTED_COUNT, 32'hffff_ffff, 32'h0, "HALTED_COUNT");
      if (wcc_bench_pkg::sensor_en_seen != 1'b1 || wcc_bench_pkg::sensor_trim_seen != 4'h8) begin
        error($sformatf("sensor sees en %0b trim 0x%0h after reset, expected 1 and 0x8", wcc_bench_pkg::sensor_en_seen,
                        wcc_bench_pkg::sensor_trim_seen));
      end

      note("writable fields");
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, 32'hffff_ffff, 32'h5743_4301, "ID after a write");
      for (int i = 0; i < 4; i++) begin
        logic [31:0] setting = {$urandom};
        reg_write(REG_SENSOR_CTRL, setting);
        reg_expect(REG_SENSOR_CTRL, 32'hf1, setting, "SENSOR_CTRL");
        repeat (3) @(posedge ports.apb_clk);
        if (wcc_bench_pkg::sensor_en_seen != setting[0] || wcc_bench_pkg::sensor_trim_seen != setting[7:4]) begin
          error($sformatf("SENSOR_CTRL 0x%02h, but the sensor sees en %0b trim 0x%0h", setting[7:0],
                          wcc_bench_pkg::sensor_en_seen, wcc_bench_pkg::sensor_trim_seen));
        end
        wcc_bench_pkg::sensor_level = 8'($urandom);
        repeat (3) @(posedge ports.apb_clk);
        reg_expect(REG_SENSOR_LEVEL, 32'hff, {24'h0, wcc_bench_pkg::sensor_level}, "SENSOR_LEVEL");
        reg_write(REG_SENSOR_LEVEL, 32'hffff_ffff);
        reg_expect(REG_SENSOR_LEVEL, 32'hff, {24'h0, wcc_bench_pkg::sensor_level}, "SENSOR_LEVEL after a write");
        setting = {$urandom};
        reg_write(REG_WEIGHTS, setting);
        reg_expect(REG_WEIGHTS, 32'hff33, setting, "WEIGHTS");
      end
      reg_write(REG_WEIGHTS, 32'h4011);
      reg_write(REG_SENSOR_CTRL, 32'h81);
      reg_write(REG_APB_STATUS, 32'hffff_ffff);
      reg_expect(REG_APB_STATUS, 32'h1, 32'h0, "APB_STATUS after a write");
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_expect(REG_STATUS, 32'h3f, 32'h1, "STATUS after a write");
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL");
      reg_write(REG_MEDIA_WRITES, 32'h1234);
      reg_write(REG_HALTED_COUNT, 32'h1234);
      check_counters("counters after writes");

      note("back-to-back accesses with no idle cycle");
      apb_start(1'b0, REG_WEIGHTS, 32'h0);
      apb_start(1'b1, REG_WEIGHTS, 32'h0000_3322);
      apb_start(1'b0, REG_ID, 32'h0);
      apb_start(1'b0, REG_WEIGHTS, 32'h0);
      apb_start(1'b1, REG_WEIGHTS, 32'h0000_4011);
      apb_start(1'b0, REG_STATUS, 32'h0);
      apb_start(1'b0, REG_SENSOR_CTRL, 32'h0);
      for (int i = 0; i < 7; i++) begin
        logic [31:0] value;
        bit slverr;
        int cycles;
        bit aborted;
        apb_finish(value, slverr, cycles, aborted);
        if (slverr || aborted) begin
          error($sformatf("back-to-back access %0d answered pslverr %0b aborted %0b", i, slverr, aborted));
        end
        if (i == 0 && (value & 32'hff33) != 32'h4011) begin
          error($sformatf("back-to-back WEIGHTS read 0x%08h, expected 0x4011", value));
        end
        if (i == 2 && value != 32'h5743_4301) begin
          error($sformatf("back-to-back ID read 0x%08h", value));
        end
        if (i == 3 && (value & 32'hff33) != 32'h3322) begin
          error($sformatf("back-to-back WEIGHTS read 0x%08h after writing 0x3322", value));
        end
        if (i == 5 && (value & 32'h3f) != 32'h1) begin
          error($sformatf("back-to-back STATUS read 0x%08h", value));
        end
        if (i == 6 && (value & 32'hf1) != 32'h81) begin
          error($sformatf("back-to-back SENSOR_CTRL read 0x%08h", value));
        end
      end

      note("counters after traffic, a warning flush and HALTED answers");
      for (int i = 0; i < 300; i++) begin
        send_write(line_address(i % 4, (i / 4) % 64, tag_in(2100 + i / 256, i % 16)), '1, 0);
      end
      wait_idle(4000, "counter traffic");
      check_counters("after traffic");
      raise_warning();
      for (int i = 0; i < 20; i++) begin
        send_read(line_address(i % 4, i, tag_in(2100, i)), 0);
      end
      power_fail_flush("counters");
      reg_expect(REG_STATUS, 32'h3f, 32'h3b, "STATUS after a power-fail flush with the warning high");
      lower_warning();
      repeat (4) @(posedge ports.apb_clk);
      reg_expect(REG_STATUS, 32'h3f, 32'h1b, "STATUS after the warning falls");
      check_counters("after the warning");
      resume(1'b1, "counters");
      reg_expect(REG_STATUS, 32'h2f, 32'h09, "STATUS after RESUME");
      note($sformatf("MEDIA_WRITES %0d, HALTED_COUNT %0d", model.media_writes, model.halted_responses));

      note("unmapped addresses");
      unmapped = '{12'h010, 12'h014, 12'h0fc, 12'h114, 12'h118, 12'h1fc, 12'h200, 12'h800, 12'hffc, 12'h101, 12'h002};
      foreach (unmapped[i]) begin
        reg_refused(1'b0, unmapped[i], "to an unmapped address");
        reg_refused(1'b1, unmapped[i], "to an unmapped address");
      end

      note("core registers during core reset");
      @(posedge ports.clk);
      wait_ns(period_ns * 0.4);
      ports.rst_n = 1'b0;
      repeat (4) @(posedge ports.apb_clk);
      reg_expect(REG_APB_STATUS, 32'h1, 32'h1, "APB_STATUS during core reset");
      reg_expect(REG_ID, 32'hffff_ffff, 32'h5743_4301, "ID during core reset");
      reg_write(REG_SENSOR_CTRL, 32'h51);
      reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h51, "SENSOR_CTRL during core reset");
      for (logic [11:0] addr = REG_CTRL; addr <= REG_HALTED_COUNT; addr += 4) begin
        reg_refused(1'b0, addr, "during core reset");
        reg_refused(1'b1, addr, "during core reset");
      end
      ports.rst_n = 1'b1;
      wait_ready(INIT_CYCLES + 100);
      reg_expect(REG_SENSOR_CTRL, 32'hf1, 32'h51, "SENSOR_CTRL after core reset alone");
      reg_expect(REG_WEIGHTS, 32'hff33, 32'h4011, "WEIGHTS after core reset");
      reg_expect(REG_STATUS, 32'h3f, 32'h1, "STATUS after core reset");
      check_counters("after core reset");
      reg_expect(REG_APB_STATUS, 32'h1, 32'h0, "APB_STATUS after core reset");
    endtask

    // Random operations with atomics, malformed requests and stalls everywhere
    task run_mixed();
      line_addr_t pool[$];
      for (int i = 0; i < 96; i++) begin
        pool.push_back(line_address(i % 4, $urandom_range(0, 15), tag_in(2200 + i, $urandom_range(0, 15))));
      end
      busy_mode = 1;
      busy_min = 2;
      busy_max = 40;
      idle_min = 4;
      idle_max = 80;
      media_stall_percent = 30;
      rsp_stall_percent = 30;
      note("random requests with stalls on both ports");
      for (int n = 0; n < 5000; n++) begin
        line_addr_t addr = pool[$urandom_range(0, pool.size() - 1)];
        int pick = $urandom_range(0, 99);
        int delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
        if (pick < 35) begin
          send_write(addr, $urandom_range(0, 2) == 0 ? '1 : random_be(), delay);
        end else if (pick < 55) begin
          send_read(addr, delay);
        end else if (pick < 85) begin
          send_atomic(OP_ADD + $urandom_range(0, 2), addr, $urandom_range(0, 7), delay);
        end else if (pick < 90) begin
          send($urandom_range(0, 1) == 0 ? 4'd0 : 4'($urandom_range(6, 15)), addr, random_line(), random_be(), delay);
        end else if (pick < 93) begin
          send(OP_WRITE, addr, random_line(), '0, delay);
        end else begin
          mask_t be = random_be();
          if (atomic_word(be) >= 0) begin
            be = be | 64'h1;
          end
          if (atomic_word(be) >= 0) begin
            be = 64'h3;
          end
          send(OP_ADD + $urandom_range(0, 2), addr, random_line(), be, delay);
        end
        wait_queue_below(8);
        if (n % 1000 == 999) begin
          note($sformatf("%0d requests, %0d media writes", n + 1, media_count));
        end
      end
      wait_idle(20000, "mixed drain");
      rsp_stall_percent = 0;
      media_stall_percent = 0;
      busy_mode = 0;
      check_counters("mixed");
      register_flush("final flush");
    endtask

    // Run control
    task run();
      note($sformatf("clk period %0.3f ns, rst_n held %0.2f ns", period_ns, rst_len_ns));

      // both resets at their minimum length
      #0.5;
      ports.rst_n = 1'b0;
      ports.apb_rst_n = 1'b0;
      if (test_name == "latency") begin
        send_write(line_address(3, 0, tag_in(1, 2)), '1, 0);
        send_read(line_address(3, 0, tag_in(1, 2)), 0);
      end
      #(APB_RST_MIN_NS);
      ports.apb_rst_n = 1'b1;
      wait_ns(rst_len_ns - APB_RST_MIN_NS);
      ports.rst_n = 1'b1;
      wait_ready(INIT_CYCLES + 100);
      if (test_name == "latency") begin
        if (!first_accept_checked) begin
          error("the first request was not accepted in the first cycle host_req_ready was 1");
        end
        wait_idle(400, "first request");
        note($sformatf("first request after reset answered %0s", status_name(last_status)));
      end
      reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.INIT_DONE");

      case (test_name)
        "latency": begin
          run_latency();
          run_stream();
        end
        "workload": run_workload();
        "hazard": run_hazard();
        "staging": run_staging();
        "order": run_order();
        "warn": run_warn();
        "flush": run_flush();
        "held": run_held();
        "wear": run_wear();
        "reset": run_reset();
        "regs": run_regs();
        "mixed": run_mixed();
        default: error($sformatf("unknown test %s", test_name));
      endcase
      wait_idle(20000, "end of run");
      note($sformatf("slowest response %0d cycles", slowest_response));
      verdict();
    endtask

  endclass

endpackage
