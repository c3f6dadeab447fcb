// Page-translation unit of one DRAM channel: four lookup lanes, four metadata banks and the recompaction engine.
module ptu #(
  parameter int MSHR_ENTRIES = 4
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

  import ptu_pkg::*;

  // RESETS
  logic rst_core;
  logic rst_axi;

  ptu_reset_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  ptu_reset_sync u_axi_reset_sync (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .rst   (rst_axi)
  );

  // Chains are stitched in layout, which drives these pins then.
  assign scan_out = '0;

  // LANE PINS
  logic [LANES-1:0]                  req_valid;
  logic [LANES-1:0]                  req_ready;
  logic [LANES-1:0][REQ_ADDR_W-1:0]  req_addr;
  logic [LANES-1:0][PIN_TAG_W-1:0]   req_tag;
  logic [LANES-1:0][OP_W-1:0]        req_op;
  logic [LANES-1:0][6:0]             wsize_bytes;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_addr = {req3_addr, req2_addr, req1_addr, req0_addr};
  assign req_tag = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign req_op = {req3_op, req2_op, req1_op, req0_op};
  assign wsize_bytes = cmp_wsize_bytes;
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  // TRANSLATION PINS
  logic [LANES-1:0]                  tr_valid;
  logic [LANES-1:0]                  tr_ready;
  logic [LANES-1:0][DRAM_ADDR_W-1:0] tr_addr;
  logic [LANES-1:0][3:0]             tr_len;
  logic [LANES-1:0][PIN_TAG_W-1:0]   tr_tag;
  logic [LANES-1:0][OP_W-1:0]        tr_op;
  logic [LANES-1:0][1:0]             tr_status;

  assign tr_ready = {dram_tr3_ready, dram_tr2_ready, dram_tr1_ready, dram_tr0_ready};
  assign dram_tr0_valid = tr_valid[0];
  assign dram_tr0_addr = tr_addr[0];
  assign dram_tr0_len = tr_len[0];
  assign dram_tr0_tag = tr_tag[0];
  assign dram_tr0_op = tr_op[0];
  assign dram_tr0_status = tr_status[0];
  assign dram_tr1_valid = tr_valid[1];
  assign dram_tr1_addr = tr_addr[1];
  assign dram_tr1_len = tr_len[1];
  assign dram_tr1_tag = tr_tag[1];
  assign dram_tr1_op = tr_op[1];
  assign dram_tr1_status = tr_status[1];
  assign dram_tr2_valid = tr_valid[2];
  assign dram_tr2_addr = tr_addr[2];
  assign dram_tr2_len = tr_len[2];
  assign dram_tr2_tag = tr_tag[2];
  assign dram_tr2_op = tr_op[2];
  assign dram_tr2_status = tr_status[2];
  assign dram_tr3_valid = tr_valid[3];
  assign dram_tr3_addr = tr_addr[3];
  assign dram_tr3_len = tr_len[3];
  assign dram_tr3_tag = tr_tag[3];
  assign dram_tr3_op = tr_op[3];
  assign dram_tr3_status = tr_status[3];

  // LANE REGISTERS TO THE REQUEST CROSSBAR
  logic [LANES-1:0]                  lr_valid;
  logic [LANES-1:0][PAGE_W-1:0]      lr_page;
  logic [LANES-1:0][INDEX_W-1:0]     lr_index;
  logic [LANES-1:0][OP_W-1:0]        lr_op;
  logic [LANES-1:0][REQ_TAG_W-1:0]   lr_tag;
  logic [LANES-1:0][6:0]             lr_wsize;
  logic [LANES-1:0]                  lr_grant;
  logic [LANES-1:0]                  hole_req;
  logic                              sweep_done;

  // RESPONSE CROSSBAR TO THE ADDRESS GENERATORS
  logic [LANES-1:0]                  rx_slot;
  md_entry_t [LANES-1:0]             rx_entry;
  logic [LANES-1:0][INDEX_W-1:0]     rx_index;
  logic [LANES-1:0][OP_W-1:0]        rx_op;
  logic [LANES-1:0][REQ_TAG_W-1:0]   rx_tag;
  logic [LANES-1:0]                  rx_valid;
  logic [LANES-1:0][1:0]             rx_status;
  logic [LANES-1:0]                  rx_exception;

  // CREDIT RETURN AND DRAIN GENERATIONS
  logic [LANES-1:0]                  departed;
  logic [LANES-1:0]                  departed_gen;
  logic                              drain_gen;
  logic [LANES-1:0][1:0]             lane_holds;

  // LANES AND ADDRESS GENERATORS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ptu_lane u_lane (
      .clk           (clk_core),
      .rst           (rst_core),
      .sweep_done    (sweep_done),
      .req_valid     (req_valid[lane]),
      .req_ready     (req_ready[lane]),
      .req_addr      (req_addr[lane]),
      .req_tag       (req_tag[lane]),
      .req_op        (req_op[lane]),
      .wsize_valid   (cmp_wsize_valid[lane]),
      .wsize_ready   (cmp_wsize_ready[lane]),
      .wsize_bytes   (wsize_bytes[lane]),
      .lr_valid      (lr_valid[lane]),
      .lr_page       (lr_page[lane]),
      .lr_index      (lr_index[lane]),
      .lr_op         (lr_op[lane]),
      .lr_tag        (lr_tag[lane]),
      .lr_wsize      (lr_wsize[lane]),
      .lr_grant      (lr_grant[lane]),
      .hole_req      (hole_req[lane]),
      .departed      (departed[lane]),
      .departed_gen  (departed_gen[lane]),
      .drain_gen     (drain_gen),
      .lane_holds    (lane_holds[lane])
    );

    ptu_addr_gen u_addr_gen (
      .clk          (clk_core),
      .rst          (rst_core),
      .rx_slot      (rx_slot[lane]),
      .rx_entry     (rx_entry[lane]),
      .rx_index     (rx_index[lane]),
      .rx_op        (rx_op[lane]),
      .rx_tag       (rx_tag[lane]),
      .rx_valid     (rx_valid[lane]),
      .rx_status    (rx_status[lane]),
      .rx_exception (rx_exception[lane]),
      .tr_valid     (tr_valid[lane]),
      .tr_ready     (tr_ready[lane]),
      .tr_addr      (tr_addr[lane]),
      .tr_len       (tr_len[lane]),
      .tr_tag       (tr_tag[lane]),
      .tr_op        (tr_op[lane]),
      .tr_status    (tr_status[lane]),
      .departed     (departed[lane]),
      .departed_gen (departed_gen[lane])
    );
  end

  // CROSSBAR TO BANKS
  logic [BANKS-1:0]                  grant_valid;
  logic [BANKS-1:0]                  grant_replay;
  logic [BANKS-1:0][1:0]             grant_lane;
  logic [BANKS-1:0][PAGE_W-1:0]      grant_page;
  logic [BANKS-1:0][INDEX_W-1:0]     grant_index;
  logic [BANKS-1:0][OP_W-1:0]        grant_op;
  logic [BANKS-1:0][REQ_TAG_W-1:0]   grant_tag;
  logic [BANKS-1:0][6:0]             grant_wsize;
  logic [BANKS-1:0]                  bank_busy;
  logic [BANKS-1:0]                  replay_valid;
  logic [BANKS-1:0][1:0]             replay_lane;
  logic [BANKS-1:0][LANES-1:0]       hold_lanes;
  logic [BANKS-1:0]                  bank_swept;

  // BANKS TO RESPONSE CROSSBAR
  logic [BANKS-1:0]                  resp_slot;
  logic [BANKS-1:0][1:0]             resp_lane;
  md_entry_t [BANKS-1:0]             resp_entry;
  logic [BANKS-1:0][INDEX_W-1:0]     resp_index;
  logic [BANKS-1:0][OP_W-1:0]        resp_op;
  logic [BANKS-1:0][REQ_TAG_W-1:0]   resp_tag;
  logic [BANKS-1:0]                  decide_valid;
  logic [BANKS-1:0][1:0]             decide_lane;
  logic [BANKS-1:0][1:0]             decide_status;
  logic [BANKS-1:0]                  decide_exception;

  // CONTROL AND BANKS
  logic [39:5]                       mdt_base;
  logic [LOCKS-1:0]                  lock_valid;
  logic [LOCKS-1:0][PAGE_W-1:0]      lock_page;
  logic [LOCKS-1:0]                  lock_all;
  logic [BANKS-1:0][LOCKS-1:0]       wt_pending;
  logic                              commit_valid;
  logic [PAGE_W-1:0]                 commit_page;
  md_entry_t                         commit_entry;
  logic [BANKS-1:0]                  commit_ready;
  logic                              inval_valid;
  logic [PAGE_W-1:0]                 inval_page;
  logic [BANKS-1:0]                  inval_ready;
  logic [BANKS-1:0]                  rcq_valid;
  logic [BANKS-1:0][PAGE_W-1:0]      rcq_page;
  logic [BANKS-1:0][6:0]             rcq_size;
  logic [BANKS-1:0]                  ev_hit;
  logic [BANKS-1:0]                  ev_miss;
  logic [BANKS-1:0]                  ev_retry;

  // BANKS AND DRAM PORT ADAPTER
  logic [BANKS-1:0]                  bank_mr_valid;
  logic [BANKS-1:0]                  bank_mr_ready;
  logic [BANKS-1:0]                  bank_mr_write;
  logic [BANKS-1:0][39:5]            bank_mr_addr;
  logic [BANKS-1:0][5:0]             bank_mr_id;
  logic [BANKS-1:0][127:0]           bank_mr_data;
  logic [BANKS-1:0]                  bank_rd_valid;
  logic [BANKS-1:0]                  bank_rd_ready;
  logic [BANKS-1:0][5:0]             bank_rd_id;
  logic [BANKS-1:0][127:0]           bank_rd_data;
  logic [BANKS-1:0]                  bank_wack_valid;
  logic [BANKS-1:0][5:0]             bank_wack_id;

  // RECOMPACTION SIDE AND DRAM PORT ADAPTER
  logic                              rc_mr_valid;
  logic                              rc_mr_ready;
  logic [39:5]                       rc_mr_addr;
  logic                              rc_mr_write;
  logic [7:0]                        rc_mr_beats;
  logic [5:0]                        rc_mr_id;
  logic                              rc_rd_valid;
  logic                              rc_rd_ready;
  logic [5:0]                        rc_rd_id;
  logic                              rc_rd_last;
  logic [255:0]                      rc_rd_data;
  logic                              rc_wd_valid;
  logic                              rc_wd_ready;
  logic                              rc_wd_last;
  logic [255:0]                      rc_wd_data;
  logic                              rc_wack_valid;
  logic [5:0]                        rc_wack_id;

  // REQUEST CROSSBAR
  ptu_req_xbar u_req_xbar (
    .clk          (clk_core),
    .rst          (rst_core),
    .lr_valid     (lr_valid),
    .lr_page      (lr_page),
    .lr_index     (lr_index),
    .lr_op        (lr_op),
    .lr_tag       (lr_tag),
    .lr_wsize     (lr_wsize),
    .lr_grant     (lr_grant),
    .hole_req     (hole_req),
    .bank_busy    (bank_busy),
    .replay_valid (replay_valid),
    .replay_lane  (replay_lane),
    .hold_lanes   (hold_lanes),
    .bank_swept   (bank_swept),
    .grant_valid  (grant_valid),
    .grant_replay (grant_replay),
    .grant_lane   (grant_lane),
    .grant_page   (grant_page),
    .grant_index  (grant_index),
    .grant_op     (grant_op),
    .grant_tag    (grant_tag),
    .grant_wsize  (grant_wsize),
    .sweep_done   (sweep_done)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ptu_bank #(
      .BANK         (bank),
      .MSHR_ENTRIES (MSHR_ENTRIES)
    ) u_bank (
      .clk              (clk_core),
      .rst              (rst_core),
      .grant_valid      (grant_valid[bank]),
      .grant_replay     (grant_replay[bank]),
      .grant_lane       (grant_lane[bank]),
      .grant_page       (grant_page[bank]),
      .grant_index      (grant_index[bank]),
      .grant_op         (grant_op[bank]),
      .grant_tag        (grant_tag[bank]),
      .grant_wsize      (grant_wsize[bank]),
      .bank_busy        (bank_busy[bank]),
      .replay_valid     (replay_valid[bank]),
      .replay_lane      (replay_lane[bank]),
      .hold_lanes       (hold_lanes[bank]),
      .bank_swept       (bank_swept[bank]),
      .resp_slot        (resp_slot[bank]),
      .resp_lane        (resp_lane[bank]),
      .resp_entry       (resp_entry[bank]),
      .resp_index       (resp_index[bank]),
      .resp_op          (resp_op[bank]),
      .resp_tag         (resp_tag[bank]),
      .decide_valid     (decide_valid[bank]),
      .decide_lane      (decide_lane[bank]),
      .decide_status    (decide_status[bank]),
      .decide_exception (decide_exception[bank]),
      .mdt_base         (mdt_base),
      .lock_valid       (lock_valid),
      .lock_page        (lock_page),
      .lock_all         (lock_all),
      .wt_pending       (wt_pending[bank]),
      .commit_valid     (commit_valid),
      .commit_page      (commit_page),
      .commit_entry     (commit_entry),
      .commit_ready     (commit_ready[bank]),
      .inval_valid      (inval_valid),
      .inval_page       (inval_page),
      .inval_ready      (inval_ready[bank]),
      .rcq_valid        (rcq_valid[bank]),
      .rcq_page         (rcq_page[bank]),
      .rcq_size         (rcq_size[bank]),
      .ev_hit           (ev_hit[bank]),
      .ev_miss          (ev_miss[bank]),
      .ev_retry         (ev_retry[bank]),
      .bank_mr_valid    (bank_mr_valid[bank]),
      .bank_mr_ready    (bank_mr_ready[bank]),
      .bank_mr_write    (bank_mr_write[bank]),
      .bank_mr_addr     (bank_mr_addr[bank]),
      .bank_mr_id       (bank_mr_id[bank]),
      .bank_mr_data     (bank_mr_data[bank]),
      .bank_rd_valid    (bank_rd_valid[bank]),
      .bank_rd_ready    (bank_rd_ready[bank]),
      .bank_rd_id       (bank_rd_id[bank]),
      .bank_rd_data     (bank_rd_data[bank]),
      .bank_wack_valid  (bank_wack_valid[bank]),
      .bank_wack_id     (bank_wack_id[bank])
    );
  end

  // RESPONSE CROSSBAR
  ptu_resp_xbar u_resp_xbar (
    .resp_slot        (resp_slot),
    .resp_lane        (resp_lane),
    .resp_entry       (resp_entry),
    .resp_index       (resp_index),
    .resp_op          (resp_op),
    .resp_tag         (resp_tag),
    .decide_valid     (decide_valid),
    .decide_lane      (decide_lane),
    .decide_status    (decide_status),
    .decide_exception (decide_exception),
    .rx_slot          (rx_slot),
    .rx_entry         (rx_entry),
    .rx_index         (rx_index),
    .rx_op            (rx_op),
    .rx_tag           (rx_tag),
    .rx_valid         (rx_valid),
    .rx_status        (rx_status),
    .rx_exception     (rx_exception)
  );

  // DRAM PORT ADAPTER
  ptu_dram_port u_dram_port (
    .clk             (clk_core),
    .rst             (rst_core),
    .bank_mr_valid   (bank_mr_valid),
    .bank_mr_ready   (bank_mr_ready),
    .bank_mr_write   (bank_mr_write),
    .bank_mr_addr    (bank_mr_addr),
    .bank_mr_id      (bank_mr_id),
    .bank_mr_data    (bank_mr_data),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_ready   (bank_rd_ready),
    .bank_rd_id      (bank_rd_id),
    .bank_rd_data    (bank_rd_data),
    .bank_wack_valid (bank_wack_valid),
    .bank_wack_id    (bank_wack_id),
    .rc_mr_valid     (rc_mr_valid),
    .rc_mr_ready     (rc_mr_ready),
    .rc_mr_addr      (rc_mr_addr),
    .rc_mr_write     (rc_mr_write),
    .rc_mr_beats     (rc_mr_beats),
    .rc_mr_id        (rc_mr_id),
    .rc_rd_valid     (rc_rd_valid),
    .rc_rd_ready     (rc_rd_ready),
    .rc_rd_id        (rc_rd_id),
    .rc_rd_last      (rc_rd_last),
    .rc_rd_data      (rc_rd_data),
    .rc_wd_valid     (rc_wd_valid),
    .rc_wd_ready     (rc_wd_ready),
    .rc_wd_last      (rc_wd_last),
    .rc_wd_data      (rc_wd_data),
    .rc_wack_valid   (rc_wack_valid),
    .rc_wack_id      (rc_wack_id),
    .dram_mr_valid   (dram_mr_valid),
    .dram_mr_ready   (dram_mr_ready),
    .dram_mr_addr    (dram_mr_addr),
    .dram_mr_write   (dram_mr_write),
    .dram_mr_beats   (dram_mr_beats),
    .dram_mr_id      (dram_mr_id),
    .dram_rd_valid   (dram_rd_valid),
    .dram_rd_ready   (dram_rd_ready),
    .dram_rd_id      (dram_rd_id),
    .dram_rd_last    (dram_rd_last),
    .dram_rd_data    (dram_rd_data),
    .dram_wd_valid   (dram_wd_valid),
    .dram_wd_ready   (dram_wd_ready),
    .dram_wd_last    (dram_wd_last),
    .dram_wd_data    (dram_wd_data),
    .dram_wack_valid (dram_wack_valid),
    .dram_wack_id    (dram_wack_id)
  );

  // CONTROL, REGISTERS AND RECOMPACTION
  ptu_ctrl u_ctrl (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .rst_core        (rst_core),
    .rst_axi         (rst_axi),
    .rc_isolate      (rc_isolate),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .cmp_rreq_valid  (cmp_rreq_valid),
    .cmp_rreq_ready  (cmp_rreq_ready),
    .cmp_rreq_page   (cmp_rreq_page),
    .cmp_rsize_valid (cmp_rsize_valid),
    .cmp_rsize_ready (cmp_rsize_ready),
    .cmp_rsize_line  (cmp_rsize_line),
    .cmp_rsize_bytes (cmp_rsize_bytes),
    .rc_mr_valid     (rc_mr_valid),
    .rc_mr_ready     (rc_mr_ready),
    .rc_mr_addr      (rc_mr_addr),
    .rc_mr_write     (rc_mr_write),
    .rc_mr_beats     (rc_mr_beats),
    .rc_mr_id        (rc_mr_id),
    .rc_rd_valid     (rc_rd_valid),
    .rc_rd_ready     (rc_rd_ready),
    .rc_rd_id        (rc_rd_id),
    .rc_rd_last      (rc_rd_last),
    .rc_rd_data      (rc_rd_data),
    .rc_wd_valid     (rc_wd_valid),
    .rc_wd_ready     (rc_wd_ready),
    .rc_wd_last      (rc_wd_last),
    .rc_wd_data      (rc_wd_data),
    .rc_wack_valid   (rc_wack_valid),
    .rc_wack_id      (rc_wack_id),
    .mdt_base        (mdt_base),
    .lock_valid      (lock_valid),
    .lock_page       (lock_page),
    .lock_all        (lock_all),
    .wt_pending      (wt_pending),
    .commit_valid    (commit_valid),
    .commit_page     (commit_page),
    .commit_entry    (commit_entry),
    .commit_ready    (commit_ready),
    .inval_valid     (inval_valid),
    .inval_page      (inval_page),
    .inval_ready     (inval_ready),
    .rcq_valid       (rcq_valid),
    .rcq_page        (rcq_page),
    .rcq_size        (rcq_size),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_retry        (ev_retry),
    .sweep_done      (sweep_done),
    .drain_gen       (drain_gen),
    .lane_holds      (lane_holds)
  );

endmodule
