  // PINS OF THE BLOCK
  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         rc_isolate;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         req0_valid, req1_valid, req2_valid, req3_valid;
  wire          req0_ready, req1_ready, req2_ready, req3_ready;
  logic [45:0]  req0_addr, req1_addr, req2_addr, req3_addr;
  logic [7:0]   req0_tag, req1_tag, req2_tag, req3_tag;
  logic [1:0]   req0_op, req1_op, req2_op, req3_op;
  wire          dram_tr0_valid, dram_tr1_valid, dram_tr2_valid, dram_tr3_valid;
  logic         dram_tr0_ready, dram_tr1_ready, dram_tr2_ready, dram_tr3_ready;
  wire  [39:0]  dram_tr0_addr, dram_tr1_addr, dram_tr2_addr, dram_tr3_addr;
  wire  [3:0]   dram_tr0_len, dram_tr1_len, dram_tr2_len, dram_tr3_len;
  wire  [7:0]   dram_tr0_tag, dram_tr1_tag, dram_tr2_tag, dram_tr3_tag;
  wire  [1:0]   dram_tr0_op, dram_tr1_op, dram_tr2_op, dram_tr3_op;
  wire  [1:0]   dram_tr0_status, dram_tr1_status, dram_tr2_status, dram_tr3_status;
  wire          dram_mr_valid;
  logic         dram_mr_ready;
  wire  [39:5]  dram_mr_addr;
  wire          dram_mr_write;
  wire  [7:0]   dram_mr_beats;
  wire  [6:0]   dram_mr_id;
  logic         dram_rd_valid;
  wire          dram_rd_ready;
  logic [6:0]   dram_rd_id;
  logic         dram_rd_last;
  logic [255:0] dram_rd_data;
  wire          dram_wd_valid;
  logic         dram_wd_ready;
  wire          dram_wd_last;
  wire  [255:0] dram_wd_data;
  logic         dram_wack_valid;
  logic [6:0]   dram_wack_id;
  logic [3:0]   cmp_wsize_valid;
  wire  [3:0]   cmp_wsize_ready;
  logic [27:0]  cmp_wsize_bytes;
  wire          cmp_rreq_valid;
  logic         cmp_rreq_ready;
  wire  [33:0]  cmp_rreq_page;
  logic         cmp_rsize_valid;
  wire          cmp_rsize_ready;
  logic [5:0]   cmp_rsize_line;
  logic [6:0]   cmp_rsize_bytes;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [15:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;

  // Control outputs that must never be unknown once the block is out of reset
  wire [26:0] control_outputs = {
    req0_ready, req1_ready, req2_ready, req3_ready,
    dram_tr0_valid, dram_tr1_valid, dram_tr2_valid, dram_tr3_valid,
    dram_mr_valid, dram_rd_ready, dram_wd_valid,
    cmp_wsize_ready, cmp_rreq_valid, cmp_rsize_ready,
    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq,
    axi_bvalid ? axi_bresp : 2'b00,
    axi_rvalid ? axi_rresp : 2'b00
  };

  localparam string CONTROL_NAMES[27] = '{
    "req0_ready", "req1_ready", "req2_ready", "req3_ready",
    "dram_tr0_valid", "dram_tr1_valid", "dram_tr2_valid", "dram_tr3_valid",
    "dram_mr_valid", "dram_rd_ready", "dram_wd_valid",
    "cmp_wsize_ready[3]", "cmp_wsize_ready[2]", "cmp_wsize_ready[1]", "cmp_wsize_ready[0]",
    "cmp_rreq_valid", "cmp_rsize_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "irq",
    "axi_bresp[1]", "axi_bresp[0]", "axi_rresp[1]", "axi_rresp[0]"
  };
