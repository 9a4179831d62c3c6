// Testbench input bundle

interface wcc_ports;

  import wcc_pkg::*;

  // clocks and resets
  logic                  clk;
  logic                  rst_n;
  logic                  apb_clk;
  logic                  apb_rst_n;

  // host port inputs
  logic                  host_req_valid;
  logic [OP_W-1:0]       host_req_opcode;
  logic [ADDR_W-1:0]     host_req_addr;
  logic [LINE_W-1:0]     host_req_data;
  logic [MASK_W-1:0]     host_req_be;
  logic [HTAG_W-1:0]     host_req_tag;
  logic                  host_rsp_ready;

  // media port inputs
  logic                  media_wr_ready;
  logic [PARTITIONS-1:0] media_busy;

  // APB requester
  logic [11:0]           apb_paddr;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [31:0]           apb_pwdata;

  // scan, off in functional mode
  logic                  scan_en;
  logic                  scan_mode;
  logic [CHAINS-1:0]     scan_in;

endinterface
