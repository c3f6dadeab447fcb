// Control block: AXI4-Lite slave, register file, recompaction control and the switched recompaction engine.
module ptu_ctrl
  import ptu_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_axi,
  input  logic             rst_core,
  input  logic             rst_axi,
  input  logic             rc_isolate,
  input  logic             scan_en,
  input  logic             test_mode,

  // AXI4-LITE
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [15:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [15:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             irq,

  // COMPRESSOR LINE SIZES
  output logic             cmp_rreq_valid,
  input  logic             cmp_rreq_ready,
  output logic [33:0]      cmp_rreq_page,
  input  logic             cmp_rsize_valid,
  output logic             cmp_rsize_ready,
  input  logic [5:0]       cmp_rsize_line,
  input  logic [6:0]       cmp_rsize_bytes,

  // DRAM PORT ADAPTER
  output logic             rc_mr_valid,
  input  logic             rc_mr_ready,
  output logic [39:5]      rc_mr_addr,
  output logic             rc_mr_write,
  output logic [7:0]       rc_mr_beats,
  output logic [5:0]       rc_mr_id,
  input  logic             rc_rd_valid,
  output logic             rc_rd_ready,
  input  logic [5:0]       rc_rd_id,
  input  logic             rc_rd_last,
  input  logic [255:0]     rc_rd_data,
  output logic             rc_wd_valid,
  input  logic             rc_wd_ready,
  output logic             rc_wd_last,
  output logic [255:0]     rc_wd_data,
  input  logic             rc_wack_valid,
  input  logic [5:0]       rc_wack_id,

  // BANKS
  output logic [39:5]      mdt_base,
  output logic [3:0]       lock_valid,
  output logic [3:0][33:0] lock_page,
  output logic [3:0]       lock_all,
  input  logic [3:0][3:0]  wt_pending,
  output logic             commit_valid,
  output logic [33:0]      commit_page,
  output md_entry_t        commit_entry,
  input  logic [3:0]       commit_ready,
  output logic             inval_valid,
  output logic [33:0]      inval_page,
  input  logic [3:0]       inval_ready,
  input  logic [3:0]       rcq_valid,
  input  logic [3:0][33:0] rcq_page,
  input  logic [3:0][6:0]  rcq_size,
  input  logic [3:0]       ev_hit,
  input  logic [3:0]       ev_miss,
  input  logic [3:0]       ev_retry,
  input  logic             sweep_done,

  // LANES
  output logic            drain_gen,
  input  logic [3:0][1:0]  lane_holds
);

  // RAIL STATE
  logic rail_isolated;

  ptu_sync #(
    .RESET_VALUE (1'b1)
  ) u_isolate_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rc_isolate),
    .q   (rail_isolated)
  );

  // AXI4-LITE SLAVE AND REGISTERS
  logic write_request;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_done;
  logic write_error;
  logic read_request;
  logic read_open;
  logic [15:0] read_address;
  logic read_done;
  logic read_error;
  logic [31:0] read_data;
  logic irq_level;
  logic core_alive;

  ptu_axi_slave u_axi (
    .clk_axi       (clk_axi),
    .rst_axi       (rst_axi),
    .rst_core      (rst_core),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_open     (read_open),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data),
    .irq_level     (irq_level),
    .core_alive    (core_alive)
  );

  logic engine_busy;
  logic frame_wait;
  logic commit_event;
  logic frame_valid;
  logic [30:0] frame_base;
  logic frame_pop;
  logic release_push;
  logic [30:0] release_base;
  logic release_full;
  logic log_push;
  logic [33:0] log_page;
  logic [6:0] log_size;
  logic [3:0] refusals_lost;
  logic command_valid;
  logic command_unlock;
  logic [33:0] command_page;
  logic command_done;
  logic command_error;

  ptu_regfile u_regs (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_axi        (rst_axi),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_done     (write_done),
    .write_error    (write_error),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_open      (read_open),
    .read_done      (read_done),
    .read_error     (read_error),
    .read_data      (read_data),
    .irq_level      (irq_level),
    .core_alive     (core_alive),
    .sweep_done     (sweep_done),
    .rail_isolated  (rail_isolated),
    .engine_busy    (engine_busy),
    .frame_wait     (frame_wait),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_retry       (ev_retry),
    .commit_event   (commit_event),
    .refusals_lost  (refusals_lost),
    .mdt_base       (mdt_base),
    .frame_valid    (frame_valid),
    .frame_base     (frame_base),
    .frame_pop      (frame_pop),
    .release_push   (release_push),
    .release_base   (release_base),
    .release_full   (release_full),
    .log_push       (log_push),
    .log_page       (log_page),
    .log_size       (log_size),
    .command_valid  (command_valid),
    .command_unlock (command_unlock),
    .command_page   (command_page),
    .command_done   (command_done),
    .command_error  (command_error)
  );

  // RECOMPACTION CONTROL
  logic engine_start;
  logic [2:0] engine_old_code;
  logic [63:0] engine_bitmap;
  logic [4:0] engine_exceptions;
  logic [7:0] engine_read_beats;
  logic [6:0] engine_refused_size;
  logic engine_size_valid;
  logic [5:0] engine_size_line;
  logic [6:0] engine_size_bytes;
  logic engine_read_valid;
  logic engine_write_go;
  logic engine_data_ready;
  logic rc_clock_enable;
  logic rst_rc;
  logic clamp_open_q;

  logic size_ready_clamped;
  logic read_ready_clamped;
  logic write_request_clamped;
  logic [2:0] new_code_clamped;
  logic data_valid_clamped;
  logic [255:0] data_clamped;

  ptu_rc_ctrl u_rc_ctrl (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .rail_isolated        (rail_isolated),
    .mdt_base             (mdt_base),
    .drain_gen            (drain_gen),
    .lane_holds           (lane_holds),
    .lock_valid           (lock_valid),
    .lock_page            (lock_page),
    .lock_all             (lock_all),
    .wt_pending           (wt_pending),
    .commit_valid         (commit_valid),
    .commit_page          (commit_page),
    .commit_entry         (commit_entry),
    .commit_ready         (commit_ready),
    .inval_valid          (inval_valid),
    .inval_page           (inval_page),
    .inval_ready          (inval_ready),
    .rcq_valid            (rcq_valid),
    .rcq_page             (rcq_page),
    .rcq_size             (rcq_size),
    .frame_valid          (frame_valid),
    .frame_base           (frame_base),
    .frame_pop            (frame_pop),
    .release_push         (release_push),
    .release_base         (release_base),
    .release_full         (release_full),
    .log_push             (log_push),
    .log_page             (log_page),
    .log_size             (log_size),
    .refusals_lost        (refusals_lost),
    .command_valid        (command_valid),
    .command_unlock       (command_unlock),
    .command_page         (command_page),
    .command_done         (command_done),
    .command_error        (command_error),
    .engine_busy          (engine_busy),
    .frame_wait           (frame_wait),
    .commit_event         (commit_event),
    .cmp_rreq_valid       (cmp_rreq_valid),
    .cmp_rreq_ready       (cmp_rreq_ready),
    .cmp_rreq_page        (cmp_rreq_page),
    .cmp_rsize_valid      (cmp_rsize_valid),
    .cmp_rsize_ready      (cmp_rsize_ready),
    .cmp_rsize_line       (cmp_rsize_line),
    .cmp_rsize_bytes      (cmp_rsize_bytes),
    .rc_mr_valid          (rc_mr_valid),
    .rc_mr_ready          (rc_mr_ready),
    .rc_mr_addr           (rc_mr_addr),
    .rc_mr_write          (rc_mr_write),
    .rc_mr_beats          (rc_mr_beats),
    .rc_mr_id             (rc_mr_id),
    .rc_rd_valid          (rc_rd_valid),
    .rc_rd_ready          (rc_rd_ready),
    .rc_rd_id             (rc_rd_id),
    .rc_rd_record         (rc_rd_data[127:0]),
    .rc_wd_valid          (rc_wd_valid),
    .rc_wd_ready          (rc_wd_ready),
    .rc_wd_last           (rc_wd_last),
    .rc_wd_data           (rc_wd_data),
    .rc_wack_valid        (rc_wack_valid),
    .rc_wack_id           (rc_wack_id),
    .engine_start         (engine_start),
    .engine_old_code      (engine_old_code),
    .engine_bitmap        (engine_bitmap),
    .engine_exceptions    (engine_exceptions),
    .engine_read_beats    (engine_read_beats),
    .engine_refused_size  (engine_refused_size),
    .engine_size_valid    (engine_size_valid),
    .engine_size_line     (engine_size_line),
    .engine_size_bytes    (engine_size_bytes),
    .engine_read_valid    (engine_read_valid),
    .engine_write_go      (engine_write_go),
    .engine_data_ready    (engine_data_ready),
    .engine_size_ready    (size_ready_clamped),
    .engine_read_ready    (read_ready_clamped),
    .engine_write_request (write_request_clamped),
    .engine_new_code      (new_code_clamped),
    .engine_data_valid    (data_valid_clamped),
    .engine_data          (data_clamped),
    .rc_clock_enable      (rc_clock_enable),
    .rst_rc               (rst_rc),
    .clamp_open_q         (clamp_open_q)
  );

  // SWITCHED DOMAIN
  logic clk_rc;
  logic clamp_pass;
  logic size_ready;
  logic read_ready;
  logic write_request_rc;
  logic [2:0] new_code;
  logic data_valid;
  logic [255:0] data;

  ptu_clock_gate u_rc_clock_gate (
    .clk         (clk_core),
    .enable      (rc_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rc)
  );

  ptu_rc_engine u_rc_engine (
    .clk           (clk_rc),
    .rst           (rst_rc),
    .start         (engine_start),
    .old_code      (engine_old_code),
    .bitmap        (engine_bitmap),
    .exceptions    (engine_exceptions),
    .read_beats    (engine_read_beats),
    .refused_size  (engine_refused_size),
    .size_valid    (engine_size_valid),
    .size_ready    (size_ready),
    .size_line     (engine_size_line),
    .size_bytes    (engine_size_bytes),
    .read_valid    (engine_read_valid),
    .read_ready    (read_ready),
    .read_data     (rc_rd_data),
    .write_request (write_request_rc),
    .new_code      (new_code),
    .write_go      (engine_write_go),
    .data_valid    (data_valid),
    .data_ready    (engine_data_ready),
    .data          (data)
  );

  // CLAMPS
  // Every output of the switched domain is held at 0 until the restart sequence opens the
  // clamps. Scan test opens them so that the chains of the domain shift out.
  assign clamp_pass = clamp_open_q | test_mode;

  ptu_clamp #(
    .WIDTH (1)
  ) u_clamp_size_ready (
    .pass (clamp_pass),
    .d    (size_ready),
    .q    (size_ready_clamped)
  );

  ptu_clamp #(
    .WIDTH (1)
  ) u_clamp_read_ready (
    .pass (clamp_pass),
    .d    (read_ready),
    .q    (read_ready_clamped)
  );

  ptu_clamp #(
    .WIDTH (1)
  ) u_clamp_write_request (
    .pass (clamp_pass),
    .d    (write_request_rc),
    .q    (write_request_clamped)
  );

  ptu_clamp #(
    .WIDTH (3)
  ) u_clamp_new_code (
    .pass (clamp_pass),
    .d    (new_code),
    .q    (new_code_clamped)
  );

  ptu_clamp #(
    .WIDTH (1)
  ) u_clamp_data_valid (
    .pass (clamp_pass),
    .d    (data_valid),
    .q    (data_valid_clamped)
  );

  ptu_clamp #(
    .WIDTH (256)
  ) u_clamp_data (
    .pass (clamp_pass),
    .d    (data),
    .q    (data_clamped)
  );

endmodule
