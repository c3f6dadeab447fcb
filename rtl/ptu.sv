// Page-translation unit of one DRAM channel: four lookup lanes, four metadata banks and the recompaction engine.
module ptu #(
  parameter int MSHR_ENTRIES = 8
) (
  // CLOCKS, RESETS, POWER CONTROL
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rc_isolate,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // REQUEST LANES
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [45:0]  req0_addr,
  input  logic [7:0]   req0_tag,
  input  logic [1:0]   req0_op,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [45:0]  req1_addr,
  input  logic [7:0]   req1_tag,
  input  logic [1:0]   req1_op,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [45:0]  req2_addr,
  input  logic [7:0]   req2_tag,
  input  logic [1:0]   req2_op,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [45:0]  req3_addr,
  input  logic [7:0]   req3_tag,
  input  logic [1:0]   req3_op,

  // TRANSLATIONS TO THE DRAM CONTROLLER
  output logic         dram_tr0_valid,
  input  logic         dram_tr0_ready,
  output logic [39:0]  dram_tr0_addr,
  output logic [3:0]   dram_tr0_len,
  output logic [7:0]   dram_tr0_tag,
  output logic [1:0]   dram_tr0_op,
  output logic [1:0]   dram_tr0_status,
  output logic         dram_tr1_valid,
  input  logic         dram_tr1_ready,
  output logic [39:0]  dram_tr1_addr,
  output logic [3:0]   dram_tr1_len,
  output logic [7:0]   dram_tr1_tag,
  output logic [1:0]   dram_tr1_op,
  output logic [1:0]   dram_tr1_status,
  output logic         dram_tr2_valid,
  input  logic         dram_tr2_ready,
  output logic [39:0]  dram_tr2_addr,
  output logic [3:0]   dram_tr2_len,
  output logic [7:0]   dram_tr2_tag,
  output logic [1:0]   dram_tr2_op,
  output logic [1:0]   dram_tr2_status,
  output logic         dram_tr3_valid,
  input  logic         dram_tr3_ready,
  output logic [39:0]  dram_tr3_addr,
  output logic [3:0]   dram_tr3_len,
  output logic [7:0]   dram_tr3_tag,
  output logic [1:0]   dram_tr3_op,
  output logic [1:0]   dram_tr3_status,

  // PTU MEMORY REQUESTS
  output logic         dram_mr_valid,
  input  logic         dram_mr_ready,
  output logic [39:5]  dram_mr_addr,
  output logic         dram_mr_write,
  output logic [7:0]   dram_mr_beats,
  output logic [6:0]   dram_mr_id,

  // READ DATA
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [6:0]   dram_rd_id,
  input  logic         dram_rd_last,
  input  logic [255:0] dram_rd_data,

  // WRITE DATA
  output logic         dram_wd_valid,
  input  logic         dram_wd_ready,
  output logic         dram_wd_last,
  output logic [255:0] dram_wd_data,

  // WRITE DONE
  input  logic         dram_wack_valid,
  input  logic [6:0]   dram_wack_id,

  // COMPRESSOR: WRITE SIZES, ONE RECORD FOR EACH WRITE OF A LANE
  input  logic [3:0]   cmp_wsize_valid,
  output logic [3:0]   cmp_wsize_ready,
  input  logic [27:0]  cmp_wsize_bytes,

  // COMPRESSOR: LINE SIZES OF A PAGE UNDER RECOMPACTION
  output logic         cmp_rreq_valid,
  input  logic         cmp_rreq_ready,
  output logic [33:0]  cmp_rreq_page,
  input  logic         cmp_rsize_valid,
  output logic         cmp_rsize_ready,
  input  logic [5:0]   cmp_rsize_line,
  input  logic [6:0]   cmp_rsize_bytes,

  // AXI4-LITE CONTROL, ON CLK_AXI
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq
);

endmodule
