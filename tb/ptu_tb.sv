module ptu_tb #(
  parameter int MSHR_ENTRIES = 4                // the RTL's default; a sized run sets both
);

  import ptu_pkg::*;
  import ptu_tb_pkg::*;

  // CLOCKS
  real  period_ns;
  int   period_ps;
  int   low_ps;
  logic clk_core;
  logic clk_axi;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps - period_ps / 2;
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(low_ps / 1000.0);
      clk_core = 1;
      clk_axi = ~clk_axi;
      #((period_ps / 2) / 1000.0);
      clk_core = 0;
    end
  end

  always @(negedge clk_core) cycle = cycle + 1;

  function automatic longint edge_ns(longint at_edge, bit round_up);
    automatic longint ps = longint'(low_ps) + at_edge * longint'(period_ps);
    return round_up ? (ps + 999) / 1000 : ps / 1000;
  endfunction

  // PINS
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         rc_isolate;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         req0_valid, req1_valid, req2_valid, req3_valid;
  logic         req0_ready, req1_ready, req2_ready, req3_ready;
  logic [45:0]  req0_addr, req1_addr, req2_addr, req3_addr;
  logic [7:0]   req0_tag, req1_tag, req2_tag, req3_tag;
  logic [1:0]   req0_op, req1_op, req2_op, req3_op;
  logic         dram_tr0_valid, dram_tr1_valid, dram_tr2_valid, dram_tr3_valid;
  logic         dram_tr0_ready, dram_tr1_ready, dram_tr2_ready, dram_tr3_ready;
  logic [39:0]  dram_tr0_addr, dram_tr1_addr, dram_tr2_addr, dram_tr3_addr;
  logic [3:0]   dram_tr0_len, dram_tr1_len, dram_tr2_len, dram_tr3_len;
  logic [7:0]   dram_tr0_tag, dram_tr1_tag, dram_tr2_tag, dram_tr3_tag;
  logic [1:0]   dram_tr0_op, dram_tr1_op, dram_tr2_op, dram_tr3_op;
  logic [1:0]   dram_tr0_status, dram_tr1_status, dram_tr2_status, dram_tr3_status;
  logic         dram_mr_valid;
  logic         dram_mr_ready;
  logic [39:5]  dram_mr_addr;
  logic         dram_mr_write;
  logic [7:0]   dram_mr_beats;
  logic [6:0]   dram_mr_id;
  logic         dram_rd_valid;
  logic         dram_rd_ready;
  logic [6:0]   dram_rd_id;
  logic         dram_rd_last;
  logic [255:0] dram_rd_data;
  logic         dram_wd_valid;
  logic         dram_wd_ready;
  logic         dram_wd_last;
  logic [255:0] dram_wd_data;
  logic         dram_wack_valid;
  logic [6:0]   dram_wack_id;
  logic [3:0]   cmp_wsize_valid;
  logic [3:0]   cmp_wsize_ready;
  logic [27:0]  cmp_wsize_bytes;
  logic         cmp_rreq_valid;
  logic         cmp_rreq_ready;
  logic [33:0]  cmp_rreq_page;
  logic         cmp_rsize_valid;
  logic         cmp_rsize_ready;
  logic [5:0]   cmp_rsize_line;
  logic [6:0]   cmp_rsize_bytes;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;

  // DESIGN
  ptu dut (.*);

  // NEIGHBOURS
  ptu_tb_lane #(.LANE(0)) u_lane0 (
    .clk (clk_core), .core_reset (!rst_core_n),
    .req_valid (req0_valid), .req_ready (req0_ready), .req_addr (req0_addr), .req_tag (req0_tag), .req_op (req0_op),
    .size_valid (cmp_wsize_valid[0]), .size_ready (cmp_wsize_ready[0]), .size_bytes (cmp_wsize_bytes[6:0]),
    .tr_valid (dram_tr0_valid), .tr_ready (dram_tr0_ready), .tr_addr (dram_tr0_addr), .tr_len (dram_tr0_len),
    .tr_tag (dram_tr0_tag), .tr_op (dram_tr0_op), .tr_status (dram_tr0_status)
  );

  ptu_tb_lane #(.LANE(1)) u_lane1 (
    .clk (clk_core), .core_reset (!rst_core_n),
    .req_valid (req1_valid), .req_ready (req1_ready), .req_addr (req1_addr), .req_tag (req1_tag), .req_op (req1_op),
    .size_valid (cmp_wsize_valid[1]), .size_ready (cmp_wsize_ready[1]), .size_bytes (cmp_wsize_bytes[13:7]),
    .tr_valid (dram_tr1_valid), .tr_ready (dram_tr1_ready), .tr_addr (dram_tr1_addr), .tr_len (dram_tr1_len),
    .tr_tag (dram_tr1_tag), .tr_op (dram_tr1_op), .tr_status (dram_tr1_status)
  );

  ptu_tb_lane #(.LANE(2)) u_lane2 (
    .clk (clk_core), .core_reset (!rst_core_n),
    .req_valid (req2_valid), .req_ready (req2_ready), .req_addr (req2_addr), .req_tag (req2_tag), .req_op (req2_op),
    .size_valid (cmp_wsize_valid[2]), .size_ready (cmp_wsize_ready[2]), .size_bytes (cmp_wsize_bytes[20:14]),
    .tr_valid (dram_tr2_valid), .tr_ready (dram_tr2_ready), .tr_addr (dram_tr2_addr), .tr_len (dram_tr2_len),
    .tr_tag (dram_tr2_tag), .tr_op (dram_tr2_op), .tr_status (dram_tr2_status)
  );

  ptu_tb_lane #(.LANE(3)) u_lane3 (
    .clk (clk_core), .core_reset (!rst_core_n),
    .req_valid (req3_valid), .req_ready (req3_ready), .req_addr (req3_addr), .req_tag (req3_tag), .req_op (req3_op),
    .size_valid (cmp_wsize_valid[3]), .size_ready (cmp_wsize_ready[3]), .size_bytes (cmp_wsize_bytes[27:21]),
    .tr_valid (dram_tr3_valid), .tr_ready (dram_tr3_ready), .tr_addr (dram_tr3_addr), .tr_len (dram_tr3_len),
    .tr_tag (dram_tr3_tag), .tr_op (dram_tr3_op), .tr_status (dram_tr3_status)
  );

  ptu_tb_dram u_dram (
    .clk (clk_core), .core_reset (!rst_core_n),
    .mr_valid (dram_mr_valid), .mr_ready (dram_mr_ready), .mr_addr (dram_mr_addr), .mr_write (dram_mr_write),
    .mr_beats (dram_mr_beats), .mr_id (dram_mr_id),
    .rd_valid (dram_rd_valid), .rd_ready (dram_rd_ready), .rd_id (dram_rd_id), .rd_last (dram_rd_last),
    .rd_data (dram_rd_data),
    .wd_valid (dram_wd_valid), .wd_ready (dram_wd_ready), .wd_last (dram_wd_last), .wd_data (dram_wd_data),
    .wack_valid (dram_wack_valid), .wack_id (dram_wack_id)
  );

  ptu_tb_compressor u_compressor (
    .clk (clk_core), .core_reset (!rst_core_n),
    .rreq_valid (cmp_rreq_valid), .rreq_ready (cmp_rreq_ready), .rreq_page (cmp_rreq_page),
    .rsize_valid (cmp_rsize_valid), .rsize_ready (cmp_rsize_ready), .rsize_line (cmp_rsize_line),
    .rsize_bytes (cmp_rsize_bytes)
  );

  ptu_tb_axi u_axi (
    .clk (clk_axi), .axi_reset (!rst_axi_n), .core_reset (!rst_core_n),
    .awvalid (axi_awvalid), .awready (axi_awready), .awaddr (axi_awaddr),
    .wvalid (axi_wvalid), .wready (axi_wready), .wdata (axi_wdata), .wstrb (axi_wstrb),
    .bvalid (axi_bvalid), .bready (axi_bready), .bresp (axi_bresp),
    .arvalid (axi_arvalid), .arready (axi_arready), .araddr (axi_araddr),
    .rvalid (axi_rvalid), .rready (axi_rready), .rdata (axi_rdata), .rresp (axi_rresp),
    .irq (irq)
  );

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_MDT_LO = 16'h008;
  localparam logic [15:0] REG_MDT_HI = 16'h00C;
  localparam logic [15:0] REG_FREE_FRAME = 16'h010;
  localparam logic [15:0] REG_FREE_COUNT = 16'h014;
  localparam logic [15:0] REG_RELEASE = 16'h018;
  localparam logic [15:0] REG_PAGE_HI = 16'h020;
  localparam logic [15:0] REG_PAGE_LOCK = 16'h024;
  localparam logic [15:0] REG_PAGE_UNLOCK = 16'h028;
  localparam logic [15:0] REG_LOG_COUNT = 16'h030;
  localparam logic [15:0] REG_LOG_PAGE = 16'h034;
  localparam logic [15:0] REG_LOG_INFO = 16'h038;
  localparam logic [15:0] REG_HITS = 16'h040;
  localparam logic [15:0] REG_MISSES = 16'h044;
  localparam logic [15:0] REG_RETRIES = 16'h048;
  localparam logic [15:0] REG_RECOMPACTIONS = 16'h04C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h050;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h054;
  localparam logic [15:0] REG_REFUSALS_LOST = 16'h058;
  localparam logic [15:0] REG_LOST_BANKS = 16'h05C;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // LATENCIES OF THE INTERFACE DESCRIPTION
  localparam int FILL_ISSUE_EDGE = 5;            // a lone miss's fill on dram_mr, edges after acceptance
  localparam int UNLOCK_RESPONSE_AXI_CYCLES = 7; // PAGE_UNLOCK's W transfer to its B transfer, quiet bank

  // RUN STATE
  string       test_name;
  int          seed;
  longint      max_cycles;
  bit          service_on = 0;
  bit          service_busy = 0;
  logic [33:0] pages_by_bank[4][$];             // mapped and cached
  logic [33:0] cold_pages[$];                   // mapped and not yet touched
  int          count_logged = 0;
  logic [33:0] first_pages[4] = '{default: '0}; // read by each lane as its first access after a core reset
  longint      ready_rose = -1;
  longint      core_released_at = -1;

  // MEASUREMENT WINDOW
  longint      measure_from = 64'h7fff_ffff;
  longint      measure_to = 0;
  int          measured = 0;

  always @(posedge clk_core) begin
    if (cycle >= measure_from && cycle < measure_to) begin
      measured += int'(dram_tr0_valid && dram_tr0_ready && dram_tr0_status == ST_OK);
      measured += int'(dram_tr1_valid && dram_tr1_ready && dram_tr1_status == ST_OK);
      measured += int'(dram_tr2_valid && dram_tr2_ready && dram_tr2_status == ST_OK);
      measured += int'(dram_tr3_valid && dram_tr3_ready && dram_tr3_status == ST_OK);
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (rst_core_n && cycle - last_progress > 30000) begin
      fail("watchdog: nothing moved for 30000 cycles");
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if ((cycle & 255) == 0) check_held_deadlines(0);
  end

  task automatic finish_run();
    check_held_deadlines(1);
    $display("translations: %0d OK, %0d RETRY, %0d FAULT, %0d hits, %0d promoted, %0d fills, %0d commits",
             count_ok, count_retry, count_fault, count_hits, count_promoted, u_dram.count_fills, u_dram.count_commits);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic scenario(string name);
    scenario_name = name;
    $display("SCENARIO %s at cycle %0d", name, cycle);
    last_progress = cycle;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // REGISTER ACCESS
  int last_ticket = 0;

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY, logic [3:0] strobe = 4'hF);
    automatic int ticket = axi_post(1, addr, data, strobe);
    last_ticket = ticket;
    while (!axi_commands[ticket].done) @(posedge clk_core);
    check_response(ticket, expect_resp);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    automatic int ticket = axi_post(0, addr, 0);
    while (!axi_commands[ticket].done) @(posedge clk_core);
    check_response(ticket, expect_resp);
    data = axi_commands[ticket].data;
  endtask

  function automatic void check_response(int ticket, logic [1:0] expect_resp);
    automatic axi_command_t command = axi_commands[ticket];
    if (command.resp == SLVERR && core_reset_at >= command.posted - 8) return;
    if (!command.aborted && command.resp !== expect_resp)
      fail($sformatf("%s register %h answered %0d, expected %0d", command.write ? "write of" : "read of", command.addr,
                     command.resp, expect_resp));
  endfunction

  task automatic wait_axi_idle();
    while (service_busy || u_axi.busy || axi_queue.size() > 0) @(posedge clk_core);
  endtask

  // INTERRUPT LINE
  // irq is judged at clk_axi edges, where a neighbour on that clock samples it.
  bit     irq_hold_low = 0;
  bit     irq_hold_high = 0;
  string  irq_hold_reason = "";
  logic   irq_seen = 0;
  longint irq_rose_at = -1;                     // core cycle of the last change seen
  longint irq_fell_at = -1;

  always @(posedge clk_axi) begin
    if (irq_hold_low && irq !== 1'b0) begin
      fail($sformatf("irq high %s", irq_hold_reason));
      irq_hold_low = 0;
    end
    if (irq_hold_high && irq !== 1'b1) begin
      fail($sformatf("irq low %s", irq_hold_reason));
      irq_hold_high = 0;
    end
    if (irq !== irq_seen) begin
      if (irq === 1'b1) irq_rose_at = cycle;
      else irq_fell_at = cycle;
      irq_seen = irq;
    end
  end

  // The register changes before the write response, so irq must have followed three clk_axi
  // cycles after it, and not before the W transfer.
  task automatic check_irq_change(bit level, string what);
    automatic axi_command_t command = axi_commands[last_ticket];
    automatic longint limit = command.t_response + 2 * IRQ_AXI_CYCLES;
    automatic longint changed;
    while (cycle <= limit + 1) @(posedge clk_core);
    changed = level ? irq_rose_at : irq_fell_at;
    if (irq_seen !== level || changed < command.t_request || changed > limit)
      fail($sformatf("irq did not %s %s: W at %0d, B at %0d, irq %0d since %0d", level ? "rise" : "fall", what,
                     command.t_request, command.t_response, irq_seen, changed));
  endtask

  task automatic write_irq_status(logic [31:0] data, bit loss_in_cycle = 0);
    reg_write(REG_IRQ_STATUS, data);
    note_irq_status_write(data, loss_in_cycle);
  endtask

  task automatic check_refusal_lost_bit(string what);
    logic [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if ((value & ~IRQ_MASK) != 0) fail($sformatf("IRQ_STATUS reads %h %s", value, what));
    if (value[IRQ_REFUSAL_LOST] !== irq_refusal_lost)
      fail($sformatf("IRQ_STATUS[3] reads %0d %s, expected %0d", value[IRQ_REFUSAL_LOST], what, irq_refusal_lost));
  endtask

  // BRING-UP AFTER A CORE RESET
  task automatic program_block(int frames = 6);
    logic [31:0] value;
    automatic int waited = 0;
    reg_write(REG_MDT_LO, MDT_ADDR[31:0]);
    reg_write(REG_MDT_HI, {24'd0, MDT_ADDR[39:32]});
    do begin
      reg_read(REG_STATUS, value);
      waited++;
      if (waited > 400) begin
        fail("sweep not done 400 status reads after reset");
        break;
      end
    end while (!value[0]);
    reg_read(REG_MDT_LO, value);
    if (value !== {MDT_ADDR[31:5], 5'd0}) begin
      fail($sformatf("MDT_BASE_LO written during the sweep reads %h after it", value));
      reg_write(REG_MDT_LO, MDT_ADDR[31:0]);
    end
    reg_read(REG_MDT_HI, value);
    if (value !== {24'd0, MDT_ADDR[39:32]}) begin
      fail($sformatf("MDT_BASE_HI written during the sweep reads %h after it", value));
      reg_write(REG_MDT_HI, {24'd0, MDT_ADDR[39:32]});
    end
    for (int i = 0; i < frames + keep_rolled; i++) push_frame();
  endtask

  task automatic push_frame();
    automatic logic [30:0] frame = new_frame();
    frames_given.push_back(frame);
    reg_write(REG_FREE_FRAME, {1'b0, frame});
  endtask

  // RESETS
  // The lanes come back into service 256 to 300 cycles after the core reset ends, which is up
  // to four cycles after the pin rises.
  always @(posedge clk_core) begin
    if (core_released_at >= 0 && ready_rose < core_released_at && rst_core_n && req0_ready) begin
      ready_rose = cycle;
      if (cycle - core_released_at < 256 || cycle - core_released_at > 305)
        fail($sformatf("req0_ready rose %0d cycles after rst_core_n", cycle - core_released_at));
    end
    if (core_released_at >= 0 && ready_rose < core_released_at && cycle - core_released_at == 400)
      fail("req0_ready still low 400 cycles after rst_core_n rose");
  end

  // Hold the pins low for the given core cycles; the AXI pin for axi_cycles clk_axi cycles.
  task automatic apply_reset(int core_cycles, int axi_cycles, int axi_offset = 0);
    automatic bit core = core_cycles > 0;
    automatic bit axi = axi_cycles > 0;
    automatic int last = core_cycles > axi_offset + 2 * axi_cycles ? core_cycles : axi_offset + 2 * axi_cycles;
    service_on = 0;
    @(negedge clk_core);
    #(0.1);
    if (core) begin
      rst_core_n = 0;
      core_reset_at = cycle;
    end
    if (axi && axi_offset == 0) rst_axi_n = 0;
    for (int step = 1; step <= last + keep_rolled; step++) begin
      @(negedge clk_core);
      if (axi && step == axi_offset) rst_axi_n = 0;
      if (axi && step == axi_offset + 2 * axi_cycles) rst_axi_n = 1;
      if (core && step == core_cycles) begin
        rst_core_n = 1;
        core_released_at = cycle;
      end
    end
    if (core) rebase_model();
  endtask

  // Every lane presents a request from the end of the reset, so it is taken on the first ready cycle.
  task automatic restart_after_core_reset();
    longint first[4];
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      if (first_pages[lane] != 0) first[lane] = make_request(lane, first_pages[lane], lane, OP_READ);
    program_block();
    while (ready_rose < core_released_at) @(posedge clk_core);
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      if (first_pages[lane] != 0) begin
        wait_done(first[lane]);
        if (requests[first[lane]].t_accept > ready_rose + 1)
          fail($sformatf("first request of lane %0d accepted %0d cycles after ready rose", lane,
                         requests[first[lane]].t_accept - ready_rose));
      end
    service_on = 1;
  endtask

  // BACKGROUND SERVICE: FRAMES, RELEASES, LOG
  task automatic service_step();
    logic [31:0] status;
    logic [31:0] value;
    if (!service_on || u_axi.busy) return;
    service_busy = 1;
    reg_read(REG_STATUS, status);
    if (status[4]) begin
      reg_read(REG_RELEASE, value);
      if (value[31]) check_release(value[30:0]);
    end
    if (status[5]) begin
      logic [31:0] page_low;
      reg_read(REG_LOG_PAGE, page_low);
      reg_read(REG_LOG_INFO, value);
      if (value[31]) count_logged++;
    end
    reg_read(REG_FREE_COUNT, value);
    if (service_on && value[3:0] < 4) push_frame();
    service_busy = 0;
  endtask


  // Pop every entry of the retry log.
  task automatic drain_log();
    logic [31:0] info;
    for (int i = 0; i < 20 + keep_rolled; i++) begin
      reg_read(REG_LOG_INFO, info);
      if (!info[31]) break;
    end
  endtask

  initial begin
    forever begin
      cycles(64);
      if (service_on && !u_axi.busy) service_step();
    end
  end

  // PAGES




  // TRAFFIC
  task automatic wait_done(longint serial, int limit = 20000);
    automatic longint start = cycle;
    while (!requests[serial].done && !requests[serial].lost && cycle - start < limit) @(posedge clk_core);
    if (!requests[serial].done && !requests[serial].lost) fail($sformatf("no translation for %s", describe(requests[serial])));
  endtask

  task automatic drain(int limit = 30000);
    automatic longint start = cycle;
    while ((outstanding_all() > 0 || held.size() > 0) && cycle - start < limit) @(posedge clk_core);
    if (outstanding_all() > 0) report_open(limit);
  endtask

  function automatic void report_open(int limit);
    fail($sformatf("%0d requests still open after %0d cycles", outstanding_all(), limit));
    for (int lane = 0; lane < 4 + keep_rolled; lane++) begin
      for (int i = 0; i < out_queue[lane].size(); i++) $display("  open: %s", describe(requests[out_queue[lane][i]]));
      for (int i = 0; i < send_queue[lane].size(); i++) $display("  unsent: %s", describe(requests[send_queue[lane][i]]));
    end
  endfunction

  // After the traffic and the write-throughs have settled, DRAM holds the newest record of every page.
  task automatic check_records();
    cycles(400);
    foreach (versions[page]) begin
      automatic md_entry_t model = latest_entry(page);
      automatic md_entry_t found = record_read(page);
      if (mask_tag(model) != mask_tag(found))
        fail($sformatf("record of page %h in DRAM is code %0d base %h bitmap %h, model has code %0d base %h bitmap %h",
                       page, found.code, found.base, found.bitmap, model.code, model.base, model.bitmap));
    end
  endtask

  task automatic warm(logic [33:0] pages[$]);
    longint serials[$];
    foreach (pages[i]) serials.push_back(make_request(i % 4, pages[i], int'($urandom % 64), OP_READ));
    resend_retries(serials);
    drain();
  endtask



  // Resend every RETRY until it is translated.
  task automatic resend_retries(longint serials[$], int rounds = 20);
    for (int round = 0; round < rounds + keep_rolled && serials.size() > 0; round++) begin
      longint again[$];
      foreach (serials[i]) begin
        automatic request_t r = requests[serials[i]];
        wait_done(serials[i]);
        if (requests[serials[i]].status == ST_RETRY && !requests[serials[i]].lost)
          again.push_back(make_request(r.lane, r.page, r.index, r.op, r.wsize, 20));
      end
      serials = again;
      if (serials.size() > 0) cycles(200);
    end
    foreach (serials[i]) wait_done(serials[i]);
  endtask

  // EVENT COUNTERS
  // Read after a drain, with nothing cleared since the reset at power-up. RETRIES counts exactly,
  // the others are bounded by what the bench can tell: its own hits, the fills and one commit
  // that may still be on its way to the count.
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] retries;
    logic [31:0] recompactions;
    automatic longint translations = count_ok + count_retry + count_fault;
    reg_read(REG_HITS, hits);
    reg_read(REG_MISSES, misses);
    reg_read(REG_RETRIES, retries);
    reg_read(REG_RECOMPACTIONS, recompactions);
    if (retries != count_retry) fail($sformatf("RETRIES reads %0d after %0d RETRY translations", retries, count_retry));
    if (hits < count_hits_ok) fail($sformatf("HITS reads %0d after at least %0d hits", hits, count_hits_ok));
    if (misses < u_dram.count_fills) fail($sformatf("MISSES reads %0d after %0d fills", misses, u_dram.count_fills));
    if (longint'(hits) + longint'(misses) > translations)
      fail($sformatf("HITS %0d and MISSES %0d add up to more than the %0d translations", hits, misses, translations));
    if (recompactions > u_dram.count_commits || recompactions + 1 < u_dram.count_commits)
      fail($sformatf("RECOMPACTIONS reads %0d after %0d commits", recompactions, u_dram.count_commits));
  endtask

  // ================================================================
  // WORKLOAD
  // ================================================================
  task automatic run_workload();
    logic [33:0] all_pages[$];
    logic [33:0] big_page;
    longint start;
    longint serial;
    automatic int window = 400;
    int commits;

    scenario("warmup");
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int i = 0; i < 24 + keep_rolled; i++) begin
        pages_by_bank[bank].push_back(map_random(bank, 10 * i));
        all_pages.push_back(pages_by_bank[bank][i]);
      end
    for (int i = 0; i < 160 + keep_rolled; i++) cold_pages.push_back(map_random(i % 4));
    big_page = map_layout(4, 1);
    warm(all_pages);
    warm('{big_page});

    scenario("four_bank_window");
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int step = 0; step < window + 200 + keep_rolled; step++) begin
        automatic int bank = (lane + step) % 4;
        void'(make_request(lane, pages_by_bank[bank][$urandom % 24], int'($urandom % 64), OP_READ));
      end
    start = cycle;
    measured = 0;
    measure_from = start + 60;
    measure_to = start + 60 + window;
    drain();
    $display("FIGURE hit_translations_per_cycle %0.3f", real'(measured) / real'(window));

    scenario("random_traffic");
    for (int lane = 0; lane < 4 + keep_rolled; lane++) tr_ready_pct[lane] = 80;
    u_dram.mr_ready_pct = 70;
    u_dram.wd_ready_pct = 80;
    u_dram.rd_gap_pct = 20;
    u_dram.read_latency_min = 10;
    u_dram.read_latency_max = 120;
    for (int round = 0; round < 6 + keep_rolled; round++) begin
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 150 + keep_rolled; i++) begin
          logic [33:0] page;
          automatic int pick = int'($urandom % 100);
          if (pick < 4 && cold_pages.size() > 40) page = cold_pages.pop_front();
          else if (pick < 6) page = fresh_page(int'($urandom % 4));
          else page = all_pages[$urandom % all_pages.size()];
          if (($urandom % 200) == 0) void'(make_request(lane, page, int'($urandom % 64), 2'(2 + $urandom % 2)));
          else random_request(lane, page, 30, 15, ($urandom % 4 == 0) ? int'($urandom % 3) : 0);
        end
      drain();
      check_counters();
    end
    check_records();

    scenario("peak_window");
    wait_engine_idle();
    for (int lane = 0; lane < 4 + keep_rolled; lane++) tr_ready_pct[lane] = 100;
    u_dram.mr_ready_pct = 100;
    u_dram.wd_ready_pct = 100;
    u_dram.rd_gap_pct = 0;
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 40;
    commits = u_dram.count_commits;
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int step = 0; step < 1600 + keep_rolled; step++) begin
        automatic int bank = (lane + step) % 4;
        if (lane == 0 && step == 100) begin
          void'(make_request(0, big_page, 40, OP_WRITE, 64));
        end else if (step % 16 == 8 && cold_pages.size() > 0) begin
          void'(make_request(lane, cold_pages.pop_front(), int'($urandom % 64), OP_READ));
        end else begin
          void'(make_request(lane, pages_by_bank[bank][$urandom % 24], int'($urandom % 64), OP_READ));
        end
      end
    drain();
    if (!u_dram.job_beats.exists(big_page)) fail("no page write during the peak window");
    else if (u_dram.job_beats[big_page] != 128)
      fail($sformatf("page write of the peak window took %0d beats, expected 128", u_dram.job_beats[big_page]));
    else begin
      automatic longint first = u_dram.job_first_beat[big_page];
      automatic longint last = u_dram.job_last_beat[big_page];
      automatic int hits = 0;
      automatic int fills = 0;
      if (last - first + 1 != 128)
        fail($sformatf("page write of 128 beats spread over %0d cycles with dram_wd_ready high", last - first + 1));
      $display("FIGURE peak_start_ns %0d", edge_ns(first, 1));
      $display("FIGURE peak_end_ns %0d", edge_ns(last, 0));
      foreach (requests[s])
        if (requests[s].done && requests[s].t_depart >= first && requests[s].t_depart <= last && requests[s].hit) hits++;
      foreach (u_dram.fill_return_times[i])
        if (u_dram.fill_return_times[i] >= first && u_dram.fill_return_times[i] <= last) fills++;
      $display("FIGURE peak_hits_per_cycle %0.3f", real'(hits) / real'(last - first + 1));
      $display("FIGURE peak_fills %0d", fills);
      if (fills == 0) fail("no fill returned in the peak window");
      $display("FIGURE peak_write_beats_per_cycle %0.3f", 128.0 / real'(last - first + 1));
    end
    check_records();
    check_counters();
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
  endtask

  // ================================================================
  // HITS
  // ================================================================
  task automatic run_hits();
    logic [33:0] bank_pages[$];
    logic [33:0] page;
    longint serial;

    scenario("four_lanes_one_bank");
    for (int i = 0; i < 8 + keep_rolled; i++) bank_pages.push_back(map_random(0));
    warm(bank_pages);
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 200 + keep_rolled; i++) void'(make_request(lane, bank_pages[$urandom % 8], int'($urandom % 64), OP_READ));
    drain();

    scenario("size_with_request");
    page = bank_pages[0];
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 40 + keep_rolled; i++) void'(make_request(lane, bank_pages[$urandom % 8], int'($urandom % 64), OP_WRITE,
                                                      random_size(page, 0, 0), 0, 1, 0));
    drain();

    scenario("size_before_request");
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 40 + keep_rolled; i++) begin
        automatic logic [33:0] target = bank_pages[$urandom % 8];
        void'(make_request(lane, target, int'($urandom % 64), OP_WRITE, random_size(target, 0, 0), 3, 0, 0));
      end
    drain();

    scenario("size_after_request");
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 40 + keep_rolled; i++) begin
        automatic logic [33:0] target = bank_pages[$urandom % 8];
        void'(make_request(lane, target, int'($urandom % 64), OP_WRITE, random_size(target, 0, 0), 0, 2,
                           int'($urandom % 6)));
      end
    drain();

    scenario("output_queue_full");
    for (int lane = 0; lane < 4 + keep_rolled; lane++) begin
      longint waiting[$];
      automatic int accepted = 0;
      tr_hold[lane] = 1;
      for (int i = 0; i < 16 + keep_rolled; i++) waiting.push_back(make_request(lane, bank_pages[$urandom % 8], int'($urandom % 64), OP_READ));
      cycles(100);
      foreach (waiting[i]) accepted += int'(requests[waiting[i]].accepted);
      if (accepted != 12)
        fail($sformatf("lane %0d accepted %0d requests with dram_tr%0d_ready held low, expected 12", lane, accepted, lane));
      tr_hold[lane] = 0;
      drain();
    end

    scenario("fill_during_hits");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) for (int i = 0; i < 6 + keep_rolled; i++) pages_by_bank[bank].push_back(map_random(bank));
    for (int bank = 0; bank < 4 + keep_rolled; bank++) warm(pages_by_bank[bank]);
    for (int i = 0; i < 40 + keep_rolled; i++) cold_pages.push_back(map_random(i % 4));
    u_dram.read_latency_min = 5;
    u_dram.read_latency_max = 30;
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int step = 0; step < 300 + keep_rolled; step++) begin
        automatic int bank = (lane + step) % 4;
        if (lane == 0 && step % 10 == 5 && cold_pages.size() > 0)
          void'(make_request(0, cold_pages.pop_front(), int'($urandom % 64), OP_READ));
        else void'(make_request(lane, pages_by_bank[bank][$urandom % 6], int'($urandom % 64), OP_READ));
      end
    drain();

    scenario("forced_sram_write");
    begin
      logic [33:0] hot[$];
      logic [33:0] fresh[$];
      for (int i = 0; i < 4 + keep_rolled; i++) hot.push_back(map_random(1));
      for (int i = 0; i < 60 + keep_rolled; i++) fresh.push_back(map_layout(2, 1));
      warm(hot);
      u_dram.read_latency_min = 2;
      u_dram.read_latency_max = 6;
      u_dram.write_latency_min = 2;
      u_dram.write_latency_max = 6;
      for (int step = 0; step < 400 + keep_rolled; step++) begin
        for (int lane = 0; lane < 3 + keep_rolled; lane++) void'(make_request(lane, hot[$urandom % 4], int'($urandom % 64), OP_READ));
        if (step < 60) void'(make_request(3, fresh[step], 40 + int'($urandom % 20), OP_WRITE, 40));
        else void'(make_request(3, fresh[$urandom % 60], int'($urandom % 64), OP_READ));
      end
      drain();
    end
    check_records();
  endtask

  // ================================================================
  // MISSES
  // ================================================================
  task automatic run_misses();
    logic [33:0] page;
    logic [33:0] pages[$];
    longint serials[$];
    int retries;

    scenario("cold_page_one_lane");
    u_dram.read_latency_min = 100;
    u_dram.read_latency_max = 100;
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      page = map_random(bank);
      serials.delete();
      for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(bank, page, i, OP_READ));
      foreach (serials[i]) wait_done(serials[i]);
      if (fill_count[page] != 1) fail($sformatf("%0d fills for one cold page of bank %0d", fill_count[page], bank));
      foreach (serials[i]) if (requests[serials[i]].status != ST_OK) fail("cold page read not answered OK");
      for (int i = 1; i < serials.size() + keep_rolled; i++)
        if (requests[serials[i]].t_depart <= requests[serials[i-1]].t_depart) fail("cold page replies out of order");
      drain();
    end

    scenario("cold_page_four_lanes");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      page = map_random(bank);
      serials.delete();
      for (int i = 0; i < 24 + keep_rolled; i++)
        for (int lane = 0; lane < 4 + keep_rolled; lane++) serials.push_back(make_request(lane, page, (4 * i + lane) % 64, OP_READ));
      foreach (serials[i]) wait_done(serials[i]);
      if (fill_count[page] != 1) fail($sformatf("%0d fills for one cold page of bank %0d from four lanes", fill_count[page], bank));
      foreach (serials[i]) if (requests[serials[i]].status == ST_FAULT) fail("cold page read answered FAULT");
      resend_retries(serials);
      serials.delete();
      for (int i = 0; i < 64 + keep_rolled; i++) serials.push_back(make_request(i % 4, page, i, OP_READ));
      drain();
      if (fill_count[page] != 1) fail("a cached page was filled again");
    end

    scenario("set_conflict");
    begin
      automatic logic [33:0] a = map_random(1);
      logic [33:0] b;
      logic [33:0] c;
      b = map_new(1, 2, 3, '0, int'(a[9:2]));
      c = map_new(1, 3, 2, '0, int'(a[9:2]));
      u_dram.read_latency_min = 10;
      u_dram.read_latency_max = 20;
      void'(make_request(0, a, 1, OP_READ));
      drain();
      void'(make_request(0, b, 2, OP_READ));
      drain();
      void'(make_request(0, c, 3, OP_READ));
      drain();
      void'(make_request(1, b, 4, OP_READ));
      void'(make_request(1, c, 5, OP_READ));
      drain();
      if (fill_count[b] != 1 || fill_count[c] != 1)
        fail($sformatf("set of two ways lost a recent page: fills b %0d c %0d", fill_count[b], fill_count[c]));
      void'(make_request(2, a, 6, OP_READ));
      drain();
      if (fill_count[a] != 2) fail($sformatf("evicted page filled %0d times", fill_count[a]));
      void'(make_request(2, a, 7, OP_READ));
      void'(make_request(3, c, 8, OP_READ));
      drain();
      if (fill_count[a] != 2 || fill_count[c] != 1) fail("the two most recent pages of a set are not both cached");
    end

    // Every bank in turn gets more cold pages than it has miss entries, with the request port
    // stalled so that fills queue up. The pages are read again afterwards, so a fill installed
    // under the wrong page shows up as a wrong translation.
    scenario("miss_entries_full");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      automatic logic [33:0] hot = map_random(bank);
      longint hot_serials[$];
      pages.delete();
      serials.delete();
      for (int i = 0; i < 20 + keep_rolled; i++) pages.push_back(map_random(bank));
      u_dram.read_latency_min = 5;
      u_dram.read_latency_max = 5;
      void'(make_request(3, hot, 0, OP_READ));
      drain();
      u_dram.read_latency_min = 150;
      u_dram.read_latency_max = 250;
      u_dram.mr_ready_pct = 0;
      foreach (pages[i]) serials.push_back(make_request(i % 3, pages[i], i, OP_READ));
      foreach (pages[i]) serials.push_back(make_request((i + 1) % 3, pages[i], i + 20, OP_READ));
      cycles(40);
      u_dram.mr_ready_pct = 40;
      for (int i = 0; i < 30 + keep_rolled; i++) hot_serials.push_back(make_request(3, hot, i, OP_READ));
      foreach (hot_serials[i]) begin
        wait_done(hot_serials[i]);
        if (requests[hot_serials[i]].status != ST_OK) fail("hit of a bank with every MSHR entry in use not answered OK");
      end
      retries = 0;
      foreach (serials[i]) begin
        wait_done(serials[i]);
        if (requests[serials[i]].status == ST_RETRY) retries++;
      end
      if (retries == 0) fail($sformatf("20 cold pages of bank %0d got no RETRY", bank));
      u_dram.mr_ready_pct = 100;
      resend_retries(serials);
      u_dram.read_latency_min = 20;
      u_dram.read_latency_max = 60;
      serials.delete();
      foreach (pages[i]) serials.push_back(make_request(i % 4, pages[i], 63 - i, OP_READ));
      resend_retries(serials);
      drain();
    end

    scenario("fills_out_of_order");
    u_dram.read_latency_min = 5;
    u_dram.read_latency_max = 300;
    pages.delete();
    for (int i = 0; i < 24 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 60 + keep_rolled; i++) random_request(lane, pages[$urandom % 24], 25, 10, int'($urandom % 3));
    drain();

    scenario("unmapped_page");
    serials.delete();
    for (int i = 0; i < 8 + keep_rolled; i++) serials.push_back(make_request(i % 4, fresh_page(i % 4), i, i % 2 ? OP_WRITE : OP_READ, 16));
    foreach (serials[i]) begin
      wait_done(serials[i]);
      if (requests[serials[i]].status != ST_FAULT && requests[serials[i]].status != ST_RETRY) fail("unmapped page not FAULT");
    end
    drain();

    scenario("bad_op");
    page = map_random(0);
    warm('{page});
    serials.delete();
    for (int i = 0; i < 8 + keep_rolled; i++) serials.push_back(make_request(i % 4, page, i, 2'(2 + i % 2)));
    foreach (serials[i]) begin
      wait_done(serials[i]);
      if (requests[serials[i]].status != ST_FAULT) fail("op 2 or 3 not answered FAULT");
    end

    // One miss at a time in a quiet block, with dram_mr_ready high throughout.
    scenario("fill_issue_latency");
    wait_engine_idle();
    drain();
    u_dram.mr_ready_pct = 100;
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 20;
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int lane = 0; lane < 4 + keep_rolled; lane++) begin
        longint serial;
        page = map_random(bank);
        cycles(50);
        serial = make_request(lane, page, 8 * lane, OP_READ);
        wait_done(serial);
        if (fill_count[page] != 1 || fill_last_issue[page] - 1 - requests[serial].t_accept != FILL_ISSUE_EDGE)
          fail($sformatf("fill of a lone miss in bank %0d on dram_mr from edge %0d after acceptance, expected %0d", bank,
                         fill_last_issue[page] - 1 - requests[serial].t_accept, FILL_ISSUE_EDGE));
      end

    // Lane 1 fills the entry of page p with four misses and a miss of page q takes the next entry.
    // Four more misses of p are chained into the entry after that, two entries from the head, the
    // last from lane 0. A few cycles after the fill returns, lane 0 asks for another page. Once the
    // replay has begun, lane 0 must take nothing until its chained miss is answered. A miss of
    // another page ahead of p moves the head from entry 0 to entry 1 in every other trial.
    scenario("chained_entry_order");
    u_dram.read_latency_min = 80;
    u_dram.read_latency_max = 80;
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int trial = 0; trial < 8 + keep_rolled; trial++) begin
        automatic int ahead = trial % 2;
        automatic logic [33:0] p = map_random(bank);
        automatic logic [33:0] q = map_random(bank);
        automatic logic [33:0] hot = map_random(trial % 4 < 2 ? bank : (bank + 1) % 4);
        longint first;
        longint serial;
        longint chained;
        longint late;
        warm('{hot});
        if (ahead == 1) begin
          serial = make_request(3, map_random(bank), 0, OP_READ);
          wait_accepted(serial, 4);
        end
        first = make_request(1, p, 0, OP_READ);
        wait_accepted(first, 4);
        serial = make_request(2, q, 0, OP_READ);
        wait_accepted(serial, 4);
        for (int i = 1; i < 4 + keep_rolled; i++) serial = make_request(1, p, i, OP_READ);
        wait_accepted(serial, 4);
        for (int lane = 1; lane < 4 + keep_rolled; lane++) begin
          serial = make_request(lane, p, 3 + lane, OP_READ);
          wait_accepted(serial, 4);
        end
        chained = make_request(0, p, 7, OP_READ);
        wait_accepted(chained, 0);
        while (!(fill_last_return.exists(p) && fill_last_return[p] > requests[first].t_accept)) @(posedge clk_core);
        cycles(trial);
        late = make_request(0, hot, 8, OP_READ);
        drain();
        if (fill_count[p] != 1) fail($sformatf("%0d fills for page p of a chain in bank %0d", fill_count[p], bank));
        if (requests[late].t_accept >= requests[first].t_load - 2 && requests[late].t_accept < requests[chained].t_load - 1)
          fail($sformatf("lane 0 took a request %0d cycles after the replay of page p began, %0d before its own miss of p",
                         requests[late].t_accept - requests[first].t_load, requests[chained].t_load - requests[late].t_accept));
      end

    // Set s holds pages a and b, and a was read last, so the miss of c must take b's way. During
    // the fill the other lanes hit set t, whose not-recently-used way is the other one.
    scenario("victim_under_traffic");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      automatic int set_s = unused_set(bank);
      automatic int set_t = unused_set(bank, set_s);
      automatic logic [33:0] a = map_new(bank, 1, 2, '0, set_s);
      automatic logic [33:0] b = map_new(bank, 2, 3, '0, set_s);
      automatic logic [33:0] c = map_new(bank, 3, 2, '0, set_s);
      automatic logic [33:0] d = map_new(bank, 1, 2, '0, set_t);
      automatic logic [33:0] e = map_new(bank, 2, 3, '0, set_t);
      u_dram.read_latency_min = 10;
      u_dram.read_latency_max = 20;
      warm('{a});
      warm('{b});
      warm('{d});
      warm('{e});
      warm('{a});
      warm('{e});
      u_dram.read_latency_min = 60;
      u_dram.read_latency_max = 60;
      void'(make_request(0, c, 1, OP_READ));
      for (int lane = 1; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 40 + keep_rolled; i++) void'(make_request(lane, e, i, OP_READ));
      drain();
      u_dram.read_latency_min = 10;
      u_dram.read_latency_max = 20;
      void'(make_request(0, a, 2, OP_READ));
      void'(make_request(1, c, 3, OP_READ));
      drain();
      if (fill_count[a] != 1 || fill_count[c] != 1)
        fail($sformatf("miss of c in bank %0d evicted the page read last: fills a %0d c %0d", bank, fill_count[a],
                       fill_count[c]));
    end
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
    check_records();
  endtask

  task automatic wait_accepted(longint serial, int settle);
    automatic longint start = cycle;
    while (!requests[serial].accepted && cycle - start < 2000) @(posedge clk_core);
    if (!requests[serial].accepted) fail($sformatf("not accepted: %s", describe(requests[serial])));
    cycles(settle);
  endtask

  // A set of the bank that holds none of the pages mapped so far, so both its ways are empty.
  function automatic int unused_set(int bank, int other = -1);
    bit taken[int];
    automatic int first = int'($urandom % 256);
    foreach (used_pages[page]) if (int'(page[1:0]) == bank) taken[int'(page[9:2])] = 1;
    for (int step = 0; step < 256 + keep_rolled; step++) begin
      automatic int set = (first + step) % 256;
      if (!taken.exists(set) && set != other) return set;
    end
    fail($sformatf("no empty set left in bank %0d", bank));
    return 0;
  endfunction

  // ================================================================
  // WRITES
  // ================================================================
  task automatic run_writes();
    logic [33:0] page;
    logic [33:0] other;
    longint serials[$];
    longint first;
    longint second;
    int promoted_before;

    scenario("promote_two_lanes");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      page = map_layout(1, bank);
      warm('{page});
      promoted_before = count_promoted;
      first = make_request(bank, page, 10, OP_WRITE, 40);
      second = make_request((bank + 1) % 4, page, 20, OP_WRITE, 40);
      wait_done(first);
      wait_done(second);
      if (count_promoted - promoted_before < 1) fail("neither outgrowing write became an exception");
      if (requests[first].status == ST_OK && requests[second].status == ST_OK && count_promoted - promoted_before != 2)
        fail("two OK outgrowing writes but not two exception updates");
      serials.delete();
      for (int i = 0; i < 4 + keep_rolled; i++) serials.push_back(make_request(i, page, i == 0 ? 10 : 20, OP_READ));
      drain();
      first = make_request((bank + 2) % 4, page, 30, OP_WRITE, 40);
      wait_done(first);
      if (count_promoted - promoted_before == 2 && requests[first].status != ST_RETRY)
        fail("write past the overflow capacity not refused");
    end

    // The second write comes right behind the first, so it is checked against the entry that
    // the first has just updated and queued. Capacity 1 and 3 leave an odd popcount at the limit.
    // Most pairs are back to back, so that the update is taken from each slot of the write queue.
    scenario("promote_past_cap");
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int trial = 0; trial < 9 + keep_rolled; trial++) begin
        automatic int gap = trial < 6 ? 0 : trial - 5;
        page = map_layout((bank + trial) % 2 == 1 ? 6 : 3, bank);
        warm('{page});
        if (trial % 2 == 1) warm('{map_random(bank)});
        cycles(60);
        promoted_before = count_promoted;
        first = make_request(bank, page, 10, OP_WRITE, 48);
        second = make_request(bank, page, 20, OP_WRITE, 48, gap);
        wait_done(first);
        wait_done(second);
        if (requests[first].status != ST_OK || count_promoted - promoted_before != 1)
          fail("outgrowing write with room in the overflow region not made an exception");
        if (requests[second].status != ST_RETRY) fail("outgrowing write past the overflow capacity not refused");
      end
    drain();

    scenario("promote_two_sets");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      page = map_layout(1, bank);
      other = map_layout(1, bank);
      warm('{page, other});
      promoted_before = count_promoted;
      first = make_request(0, page, 11, OP_WRITE, 48);
      second = make_request(1, other, 12, OP_WRITE, 48);
      void'(make_request(2, page, 11, OP_READ));
      void'(make_request(3, other, 12, OP_READ));
      drain();
      if (count_promoted - promoted_before != 2)
        fail($sformatf("%0d exception updates of two pages in bank %0d", count_promoted - promoted_before, bank));
    end

    // A read right behind a write of the same lane is granted after it, so it must see the
    // write's exception update.
    scenario("write_then_read");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      page = map_layout(8, bank);
      warm('{page});
      for (int i = 0; i < 6 + keep_rolled; i++) begin
        automatic int lane = (bank + i) % 4;
        automatic longint write = make_request(lane, page, 40 + i, OP_WRITE, 30 + i);
        automatic longint behind = make_request(lane, page, 40 + i, OP_READ);
        void'(make_request((lane + 1) % 4, page, 40 + i, OP_READ, 8, 1));
        void'(make_request((lane + 2) % 4, page, 40 + i, OP_READ, 8, 2));
        drain();
        if (requests[write].status == ST_OK && requests[behind].addr != requests[write].addr)
          fail($sformatf("read behind a write of its lane at %h, the write at %h", requests[behind].addr,
                         requests[write].addr));
      end
      void'(make_request(3, page, 40, OP_READ));
      drain();
    end

    scenario("outgrow_one_bank");
    begin
      logic [33:0] bank_pages[$];
      for (int i = 0; i < 8 + keep_rolled; i++) bank_pages.push_back(map_layout(2, 1));
      warm(bank_pages);
      serials.delete();
      u_dram.write_latency_min = 80;
      u_dram.write_latency_max = 120;
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 12 + keep_rolled; i++)
          serials.push_back(make_request(lane, bank_pages[2 * lane + i % 2], 10 + i, OP_WRITE, 60));
      foreach (serials[i]) wait_done(serials[i]);
      u_dram.write_latency_min = 10;
      u_dram.write_latency_max = 40;
      begin
        automatic int refused = 0;
        foreach (serials[i]) refused += int'(requests[serials[i]].status == ST_RETRY);
        $display("outgrowing writes to one bank: %0d of %0d answered RETRY", refused, serials.size());
      end
      resend_retries(serials);
      drain();
      check_records();
    end

    // Two pages of the same set evict the page while its write-through waits 400 cycles, so the
    // next miss of the page must hold its fill until the write is acknowledged.
    scenario("fill_overtakes_writethrough");
    u_dram.write_latency_min = 400;
    u_dram.write_latency_max = 400;
    u_dram.read_latency_min = 4;
    u_dram.read_latency_max = 4;
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      automatic md_entry_t entry = '0;
      logic [33:0] a;
      logic [33:0] b;
      int sizes[64];
      page = map_layout(3, bank);
      a = page;
      a[33:10] = page[33:10] ^ 24'h1;
      b = page;
      b[33:10] = page[33:10] ^ 24'h2;
      if (used_pages.exists(a) || used_pages.exists(b)) fail("set conflict pages collide");
      used_pages[a] = 1;
      used_pages[b] = 1;
      foreach (sizes[i]) sizes[i] = 8;
      entry.valid = 1;
      entry.base = new_frame();
      map_page(a, entry, sizes);
      entry.base = new_frame();
      map_page(b, entry, sizes);
      warm('{page});
      first = make_request(bank, page, 50, OP_WRITE, 60);
      wait_done(first);
      void'(make_request((bank + 1) % 4, a, 1, OP_READ));
      drain();
      void'(make_request((bank + 1) % 4, b, 1, OP_READ));
      drain();
      for (int i = 48; i < 56 + keep_rolled; i++) void'(make_request((bank + 2) % 4, page, i, OP_READ));
      drain();
    end
    u_dram.write_latency_min = 10;
    u_dram.write_latency_max = 40;
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
    check_records();

    // Misses of pages whose write-through is unacknowledged hold their fills. Other misses keep
    // the lower miss entries busy first, so that the held fills use every entry in turn. An
    // unlock without a lock invalidates the cached entry.
    scenario("fills_held_by_writethroughs");
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int busy = 0; busy < 8 + keep_rolled; busy += 2) begin
        logic [33:0] written[$];
        u_dram.read_latency_min = 300;
        u_dram.read_latency_max = 300;
        u_dram.write_latency_min = 10;
        u_dram.write_latency_max = 10;
        written.delete();
        for (int i = 0; i < 2 + keep_rolled; i++) written.push_back(map_layout(8, bank));
        warm(written);
        for (int i = 0; i < busy + keep_rolled; i++) void'(make_request(i % 4, map_random(bank), i, OP_READ));
        cycles(20);
        u_dram.write_latency_min = 400;
        u_dram.write_latency_max = 400;
        foreach (written[i]) wait_done(make_request(i, written[i], 30, OP_WRITE, 40));
        foreach (written[i]) software_unlock(written[i], latest_entry(written[i]));
        foreach (written[i]) void'(make_request(i + 2, written[i], 30, OP_READ));
        drain();
      end
    u_dram.write_latency_min = 10;
    u_dram.write_latency_max = 40;
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
    check_records();

    scenario("write_at_lock");
    for (int lane = 0; lane < 4 + keep_rolled; lane++) begin
      automatic int ticket;
      automatic int other_lane = (lane + 1) % 4;
      page = map_layout(8, lane);
      warm('{page});
      tr_hold[lane] = 1;
      first = make_request(lane, page, 5, OP_WRITE, 8);
      while (!requests[first].accepted) @(posedge clk_core);
      cycles(12);
      software_windows[page].push_back('{cycle, FOREVER});
      reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
      ticket = axi_post(1, REG_PAGE_LOCK, page[31:0]);
      cycles(300);
      if (requests[first].done) fail("the held write left while its port was held");
      if (axi_commands[ticket].done) fail($sformatf("PAGE_LOCK answered while a write accepted ahead of it is held on lane %0d",
                                                    lane));
      tr_hold[lane] = 0;
      while (!axi_commands[ticket].done) @(posedge clk_core);
      check_response(ticket, OKAY);
      if (requests[first].t_depart == 0) fail("PAGE_LOCK answered before a write accepted ahead of it left");
      if (requests[first].status != ST_OK) fail("a write past its decision was refused by a later lock");
      second = make_request(other_lane, page, 6, OP_WRITE, 8);
      wait_done(second);
      if (requests[second].status != ST_RETRY) fail("write to a software-locked page not refused");
      software_unlock(page, latest_entry(page));
      second = make_request(other_lane, page, 6, OP_WRITE, 8);
      wait_done(second);
      if (requests[second].status != ST_OK) fail("write after the unlock not translated");
    end
    check_records();
  endtask

  // ================================================================
  // SOFTWARE LOCKS
  // ================================================================
  // A lock that is expected to be refused opens no window, so a refused lock that still took effect
  // shows up as an unexpected RETRY.
  task automatic software_lock(logic [33:0] page, logic [1:0] expect_resp = OKAY);
    if (expect_resp == OKAY) software_windows[page].push_back('{cycle, FOREVER});
    wait_axi_idle();
    reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
    reg_write(REG_PAGE_LOCK, page[31:0], expect_resp);
  endtask

  // Software's own record change: move the page to a new layout, then unlock.
  task automatic software_unlock(logic [33:0] page, md_entry_t entry);
    automatic bit changed = write_record(page, entry);
    wait_axi_idle();
    reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
    reg_write(REG_PAGE_UNLOCK, page[31:0]);
    unlock_answered(page, changed);
  endtask

  // The lines move to the new layout, then the record is written; nothing is written for the same record.
  function automatic bit write_record(logic [33:0] page, md_entry_t entry);
    int sizes[64];
    if (entry == latest_entry(page)) return 0;
    for (int i = 0; i < 64 + keep_rolled; i++) begin
      automatic logic [39:0] key = line_key(page, i);
      sizes[i] = line_size[key];
      if (entry.bitmap[i]) store_line(page, i, exception_addr(entry, i), line_version[key], sizes[i]);
      else store_line(page, i, regular_addr(entry, i), line_version[key], sizes[i]);
    end
    entry.tag = page[33:10];
    record_write(page, entry);
    add_version(page, entry, cycle, FOREVER);
    return 1;
  endfunction

  // Called at the PAGE_UNLOCK response: the old record and the lock end within 8 cycles of it.
  function automatic void unlock_answered(logic [33:0] page, bit changed);
    automatic int n = versions[page].size();
    if (changed && n >= 2) versions[page][n-2].end_hi = cycle + 8;
    for (int w = 0; w < software_windows[page].size(); w++) if (software_windows[page][w].hi == FOREVER) software_windows[page][w].hi = cycle + 8;
  endfunction


  task automatic expect_status(int lane, logic [33:0] page, logic [1:0] op, logic [1:0] status, string what);
    automatic longint serial = make_request(lane, page, int'($urandom % 64), op, 8);
    wait_done(serial);
    if (requests[serial].status != status)
      fail($sformatf("%s answered %0d, expected %0d", what, requests[serial].status, status));
  endtask

  task automatic run_software();
    logic [31:0] value;
    logic [33:0] page;
    logic [33:0] pages[$];
    longint first;
    longint serials[$];

    scenario("registers");
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    reg_read(16'h0100, value, SLVERR);
    reg_write(16'h0104, 32'h1, SLVERR);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_read(REG_IRQ_ENABLE, value);
    if (value !== IRQ_MASK) fail($sformatf("IRQ_ENABLE reads %h after a write of all ones", value));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    pages.delete();
    for (int i = 0; i < 8 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    warm(pages);
    for (int i = 0; i < 40 + keep_rolled; i++) void'(make_request(i % 4, pages[i % 8], i, OP_READ));
    drain();
    reg_read(REG_HITS, value);
    if (value < 40) fail($sformatf("HITS reads %0d after at least 40 hits", value));
    reg_read(REG_MISSES, value);
    if (value < 8) fail($sformatf("MISSES reads %0d after at least 8 misses", value));
    reg_write(REG_HITS, 0);
    reg_read(REG_HITS, value);
    if (value != 0) fail("HITS not cleared by a write");
    service_on = 0;
    wait_axi_idle();
    reg_read(REG_FREE_COUNT, value);
    for (int i = int'(value[3:0]); i < 8 + keep_rolled; i++) push_frame();
    reg_read(REG_FREE_COUNT, value);
    if (value[3:0] != 8) fail($sformatf("FREE_COUNT reads %0d with the FIFO full", value[3:0]));
    reg_write(REG_FREE_FRAME, {1'b0, FRAME_BASE0 + 31'h7ff_fff8}, SLVERR);
    reg_read(REG_RELEASE, value);
    if (value[31]) fail("RELEASE valid with nothing released");
    service_on = 1;

    scenario("lock_during_fill");
    page = map_random(1);
    u_dram.read_latency_min = 400;
    u_dram.read_latency_max = 400;
    first = make_request(0, page, 3, OP_READ);
    while (!(fill_open.exists(page) && fill_open[page] > 0)) @(posedge clk_core);
    software_lock(page);
    wait_done(first);
    if (requests[first].status != ST_RETRY) fail("a target of a fill marked by a software lock not answered RETRY");
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
    software_unlock(page, moved_entry(page, 4));
    serials.delete();
    for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(i % 4, page, i, OP_READ));
    drain();
    foreach (serials[i]) if (requests[serials[i]].status != ST_OK) fail("read after the unlock not OK");

    scenario("lock_update_race");
    page = map_layout(2, 2);
    warm('{page});
    for (int i = 0; i < 20 + keep_rolled; i++) void'(make_request(i % 4, page, 40 + i, OP_WRITE, 50, i % 3));
    cycles(8);
    software_lock(page);
    cycles(100);
    drain();
    begin
      automatic md_entry_t model = latest_entry(page);
      automatic md_entry_t found = record_read(page);
      if (mask_tag(model) != mask_tag(found))
        fail($sformatf("PAGE_LOCK answered while the record of page %h in DRAM lacks an update: bitmap %h, model %h",
                       page, found.bitmap, model.bitmap));
    end
    software_unlock(page, moved_entry(page, 6));
    cycles(500);
    serials.delete();
    for (int i = 0; i < 64 + keep_rolled; i++) serials.push_back(make_request(i % 4, page, i, OP_READ));
    drain();
    check_records();

    scenario("lock_unlock_race");
    pages.delete();
    for (int i = 0; i < 6 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    warm(pages);
    wait_engine_idle();
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 300 + keep_rolled; i++) random_request(lane, pages[$urandom % 6], 30, 0, int'($urandom % 4));
    software_lock(pages[0]);
    software_lock(pages[1]);
    software_lock(pages[0]);
    software_lock(pages[2], SLVERR);
    software_lock(pages[3], SLVERR);
    drain();
    expect_status(1, pages[0], OP_READ, ST_RETRY, "read of a page locked twice");
    software_unlock(pages[0], latest_entry(pages[0]));
    cycles(10);
    expect_status(0, pages[0], OP_READ, ST_OK, "read after the unlock of a page locked twice");
    software_lock(pages[2]);
    software_lock(pages[3]);
    software_lock(pages[4], SLVERR);
    expect_status(2, pages[1], OP_READ, ST_RETRY, "read of a locked page after another page's unlock");
    expect_status(3, pages[3], OP_READ, ST_RETRY, "read of a page locked in a freed entry");
    for (int i = 1; i < 4 + keep_rolled; i++) software_unlock(pages[i], latest_entry(pages[i]));
    begin
      int fills;
      expect_status(1, pages[5], OP_READ, ST_OK, "read of a cached page");
      fills = fill_count[pages[5]];
      software_unlock(pages[5], latest_entry(pages[5]));
      expect_status(1, pages[5], OP_READ, ST_OK, "read after an unlock without a lock");
      if (fill_count[pages[5]] != fills + 1) fail("PAGE_UNLOCK of a page without a lock left its entry cached");
    end
    for (int i = 0; i < 4 + keep_rolled; i++) begin
      software_lock(pages[i]);
      cycles(int'($urandom % 50));
      software_unlock(pages[i], moved_entry(pages[i], 5));
    end
    drain();

    // The invalidation of an unlock waits for a free cycle of a busy bank. The first read after
    // the response must still find the page unlocked and fetch the new record.
    scenario("unlock_under_load");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      logic [33:0] busy[$];
      longint serial;
      page = map_random(bank);
      for (int i = 0; i < 4 + keep_rolled; i++) busy.push_back(map_random(bank));
      warm(busy);
      warm('{page});
      software_lock(page);
      for (int lane = 1; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 150 + keep_rolled; i++) void'(make_request(lane, busy[$urandom % 4], int'($urandom % 64), OP_READ));
      cycles(20);
      software_unlock(page, moved_entry(page, 5));
      serial = make_request(0, page, 7, OP_READ);
      wait_done(serial);
      if (requests[serial].status != ST_OK || requests[serial].addr != regular_addr(latest_entry(page), 7))
        fail($sformatf("first read after PAGE_UNLOCK answered %0d at %h, the new record gives %h", requests[serial].status,
                       requests[serial].addr, regular_addr(latest_entry(page), 7)));
      drain();
    end

    // The invalidation takes a forced bank cycle when the lanes hold the bank, so the response time
    // is the same with and without load.
    scenario("unlock_latency");
    for (int bank = 0; bank < 4 + keep_rolled; bank++)
      for (int load = 0; load < 5 + keep_rolled; load += 2)
        for (int offset = 0; offset < 2 + keep_rolled; offset++) begin
          logic [33:0] busy[$];
          longint taken;
          page = map_random(bank);
          for (int i = 0; i < 4 + keep_rolled; i++) busy.push_back(map_random(bank));
          warm(busy);
          warm('{page});
          software_lock(page);
          for (int lane = 0; lane < load + keep_rolled; lane++)
            for (int i = 0; i < 40 + keep_rolled; i++) void'(make_request(lane, busy[$urandom % 4], int'($urandom % 64), OP_READ));
          cycles(10 + offset);
          software_unlock(page, latest_entry(page));
          taken = axi_commands[last_ticket].t_response - axi_commands[last_ticket].t_request;
          if (taken > 2 * UNLOCK_RESPONSE_AXI_CYCLES)
            fail($sformatf("PAGE_UNLOCK in bank %0d with %0d lanes busy answered %0d core cycles after W, limit %0d", bank,
                           load, taken, 2 * UNLOCK_RESPONSE_AXI_CYCLES));
          drain();
        end
    check_records();
  endtask

  // ================================================================
  // RECOMPACTION
  // ================================================================
  // No job running or queued: the engine has been quiet for 600 cycles.
  task automatic wait_engine_idle(int limit = 40000);
    automatic longint start = cycle;
    automatic longint quiet_from = cycle;
    automatic int commits = u_dram.count_commits;
    automatic int reads = u_compressor.count_requests;
    while (cycle - quiet_from < 600 && cycle - start < limit) begin
      @(posedge clk_core);
      if (u_dram.count_commits != commits || u_compressor.count_requests != reads || cmp_rreq_valid) begin
        commits = u_dram.count_commits;
        reads = u_compressor.count_requests;
        quiet_from = cycle;
      end
    end
    if (cycle - start >= limit) fail("the engine did not go idle");
  endtask

  task automatic wait_commits(int target, int limit = 20000);
    automatic longint start = cycle;
    while (u_dram.count_commits < target && cycle - start < limit) @(posedge clk_core);
    if (u_dram.count_commits < target) fail($sformatf("%0d commits, expected %0d", u_dram.count_commits, target));
  endtask

  task automatic recompact(logic [33:0] page, int index, int size, bit expect_single_retry = 0);
    longint serial;
    automatic int commits = u_dram.count_commits;
    serial = make_request(int'($urandom % 4), page, index, OP_WRITE, size);
    wait_done(serial);
    if (requests[serial].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
    wait_commits(commits + 1);
    cycles(60);
    serial = make_request(int'($urandom % 4), page, index, OP_WRITE, size);
    wait_done(serial);
    if (requests[serial].status != ST_OK) fail($sformatf("retried write after the recompaction answered %0d", requests[serial].status));
    for (int i = 0; i < 64 + keep_rolled; i++) void'(make_request(i % 4, page, i, OP_READ));
    drain();
  endtask

  // Recompact pages until the free-frame FIFO is empty; the service must be off.
  task automatic use_up_frames();
    logic [31:0] value;
    logic [33:0] page;
    int commits;
    reg_read(REG_FREE_COUNT, value);
    while (value[3:0] != 0) begin
      commits = u_dram.count_commits;
      page = map_layout(7, 0);
      warm('{page});
      void'(make_request(0, page, 1, OP_WRITE, 30));
      wait_commits(commits + 1);
      cycles(50);
      reg_read(REG_FREE_COUNT, value);
    end
  endtask

  task automatic run_recompaction();
    logic [31:0] value;
    logic [33:0] page;
    logic [33:0] pages[$];
    longint held_write;
    longint serial;
    int commits;

    scenario("recompact_fit");
    page = map_layout(7, 1);
    warm('{page});
    recompact(page, 5, 40);

    scenario("recompact_same_sizes");
    page = map_layout(0, 2);
    warm('{page});
    recompact(page, 17, 40);
    if (latest_entry(page).code < 4) fail("recompaction did not raise the code to fit the refused size");

    scenario("recompact_held_port");
    for (int lane = 0; lane < 4 + keep_rolled; lane++) begin
      automatic int reads_before;
      page = map_layout(0, 3 - lane);
      warm('{page});
      tr_hold[lane] = 1;
      held_write = make_request(lane, page, 3, OP_WRITE, 16);
      while (!requests[held_write].accepted) @(posedge clk_core);
      cycles(20);
      commits = u_dram.count_commits;
      serial = make_request((lane + 1) % 4, page, 9, OP_WRITE, 40);
      wait_done(serial);
      reads_before = u_dram.count_page_reads;
      cycles(400);
      if (u_dram.count_page_reads != reads_before)
        fail($sformatf("page read started while a translation of the page was held on lane %0d", lane));
      tr_hold[lane] = 0;
      wait_done(held_write);
      if (requests[held_write].status != ST_OK) fail("held write not translated OK");
      wait_commits(commits + 1);
      cycles(100);
      serial = make_request((lane + 2) % 4, page, 3, OP_READ);
      wait_done(serial);
      drain();
    end

    scenario("no_free_frame");
    wait_engine_idle();
    service_on = 0;
    wait_axi_idle();
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    use_up_frames();
    page = map_layout(7, 2);
    warm('{page});
    commits = u_dram.count_commits;
    void'(make_request(1, page, 7, OP_WRITE, 48));
    cycles(400);
    reg_read(REG_STATUS, value);
    if (!value[6]) fail("STATUS does not show a job waiting for a frame");
    if (!value[3]) fail("STATUS does not show the free-frame FIFO empty");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[2]) fail("IRQ_STATUS[2] not set by a job waiting for a frame");
    cycles(8);
    if (!irq) fail("irq low with IRQ_STATUS[2] and its enable set");
    if (u_dram.count_commits != commits) fail("a job committed with no free frame");
    push_frame();
    wait_commits(commits + 1);
    reg_write(REG_IRQ_STATUS, 32'h4);
    cycles(8);
    if (irq) fail("irq still high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    service_on = 1;
    void'(make_request(1, page, 7, OP_WRITE, 48));
    drain();

    // Eight frames fill the FIFO, a ninth is refused and another register is written while it is
    // full. The jobs that follow take the eight in the order they were pushed.
    scenario("free_fifo_full");
    begin
      logic [30:0] refused;
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      reg_read(REG_FREE_COUNT, value);
      for (int i = int'(value[3:0]); i < 8 + keep_rolled; i++) push_frame();
      reg_read(REG_FREE_COUNT, value);
      if (value[3:0] != 8) fail($sformatf("FREE_COUNT reads %0d after pushes up to eight frames", value[3:0]));
      refused = new_frame();
      reg_write(REG_FREE_FRAME, {1'b0, refused}, SLVERR);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_read(REG_FREE_COUNT, value);
      if (value[3:0] != 8) fail($sformatf("FREE_COUNT reads %0d after a refused push into the full FIFO", value[3:0]));
      commits = u_dram.count_commits;
      use_up_frames();
      if (u_dram.count_commits - commits != 8)
        fail($sformatf("%0d commits used up a full free-frame FIFO", u_dram.count_commits - commits));
      service_on = 1;
    end

    // A blocked job holds the engine, so a second page is queued and refused three times, the
    // last two back to back while the other banks refuse pages too, so that they meet in the
    // intake. Its job must take the largest refused size.
    scenario("largest_refused_size");
    wait_engine_idle();
    service_on = 0;
    wait_axi_idle();
    use_up_frames();
    begin
      automatic logic [33:0] blocker = map_layout(0, 0);
      automatic int sizes[3] = '{20, 50, 30};
      page = map_layout(0, 1);
      warm('{blocker, page});
      commits = u_dram.count_commits;
      serial = make_request(0, blocker, 5, OP_WRITE, 20);
      wait_done(serial);
      cycles(100);
      serial = make_request(1, page, 5, OP_WRITE, sizes[0]);
      wait_done(serial);
      if (requests[serial].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
      begin
        logic [33:0] others[$];
        longint together[$];
        for (int bank = 0; bank < 4 + keep_rolled; bank++)
          if (bank != 1) for (int i = 0; i < 2 + keep_rolled; i++) others.push_back(map_layout(0, bank));
        warm(others);
        foreach (others[i]) together.push_back(make_request(int'(others[i][1:0]), others[i], 9, OP_WRITE, 40));
        together.push_back(make_request(1, page, 6, OP_WRITE, sizes[2]));
        together.push_back(make_request(1, page, 7, OP_WRITE, sizes[1]));
        foreach (together[i]) begin
          wait_done(together[i]);
          if (requests[together[i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
        end
      end
      service_on = 1;
      wait_commits(commits + 2);
      wait_engine_idle();
      drain_log();
      if (latest_entry(page).code != 3'd6)
        fail($sformatf("page refused at 20, 50 and 30 bytes recompacted to code %0d, expected 6", latest_entry(page).code));
    end

    // A record with 16 exception lines cannot be repacked from its overflow region, so the job is
    // dropped after its record read, leaving the page unlocked and every frame in the FIFO.
    scenario("drop_unusable_job");
    begin
      logic [31:0] free_before;
      automatic int reads = u_dram.count_page_reads;
      automatic int requested = u_compressor.count_requests;
      longint start;
      page = map_new(2, 1, 15, 64'h0000_0000_0000_ffff);
      warm('{page});
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      reg_read(REG_FREE_COUNT, free_before);
      commits = u_dram.count_commits;
      serial = make_request(0, page, 40, OP_WRITE, 30);
      wait_done(serial);
      if (requests[serial].status != ST_RETRY) fail("outgrowing write with the overflow region full not refused");
      start = cycle;
      while (!u_dram.record_reads.exists(page) && cycle - start < 2000) @(posedge clk_core);
      if (!u_dram.record_reads.exists(page)) fail("no job read the record of a refused page");
      cycles(300);
      reg_read(REG_FREE_COUNT, value);
      if (value != free_before) fail($sformatf("FREE_COUNT %0d after a dropped job, %0d before it", value, free_before));
      if (u_dram.count_page_reads != reads || u_dram.count_commits != commits || u_compressor.count_requests != requested)
        fail("a job with 16 exception lines went past its record read");
      serial = make_request(1, page, 41, OP_WRITE, 8);
      wait_done(serial);
      if (requests[serial].status != ST_OK) fail("fitting write after a dropped job not translated OK");
      service_on = 1;
    end

    scenario("job_queue_full");
    service_on = 0;
    wait_axi_idle();
    drain_log();
    pages.delete();
    for (int i = 0; i < 8 + keep_rolled; i++) pages.push_back(map_layout(7, i % 4));
    warm(pages);
    begin
      int logged;
      automatic int retried = 0;
      longint refusals[$];
      use_up_frames();
      commits = u_dram.count_commits;
      foreach (pages[i]) refusals.push_back(make_request(i % 4, pages[i], 2, OP_WRITE, 20));
      drain();
      cycles(100);
      reg_read(REG_LOG_COUNT, value);
      logged = int'(value[4:0]);
      foreach (refusals[i]) if (requests[refusals[i]].status == ST_RETRY) retried++;
      for (int i = 0; i < logged + keep_rolled; i++) begin
        logic [31:0] info;
        automatic bit known = 0;
        reg_read(REG_LOG_PAGE, value);
        reg_read(REG_LOG_INFO, info);
        if (!info[31] || info[14:8] != 7'd20) fail($sformatf("LOG_INFO reads %h", info));
        foreach (pages[p]) if (pages[p][31:0] == value && pages[p][33:32] == info[1:0]) known = 1;
        if (!known) fail($sformatf("log names page %h%h, which was not refused", info[1:0], value));
      end
      reg_read(REG_LOG_INFO, value);
      if (value[31]) fail($sformatf("LOG_INFO valid after LOG_COUNT entries were popped: %h", value));
      service_on = 1;
      wait_commits(commits + 4, 40000);
      wait_engine_idle();
      if (u_dram.count_commits - commits + logged != retried)
        fail($sformatf("%0d refused pages, %0d recompacted and %0d logged: refusals were lost",
                       retried, u_dram.count_commits - commits, logged));
      if (logged < retried - 5) fail($sformatf("LOG_COUNT %0d after %0d refusals with a job queue of 4 and no frame",
                                               logged, retried));
      reg_read(REG_RECOMPACTIONS, value);
      if (value < 4) fail($sformatf("RECOMPACTIONS reads %0d", value));
      reg_read(REG_REFUSALS_LOST, value);
      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d with at most three refusals of a bank waiting", value));
    end
    foreach (pages[i]) void'(make_request(i % 4, pages[i], 2, OP_WRITE, 20));
    drain();
    cycles(2000);
    foreach (pages[i]) void'(make_request(i % 4, pages[i], 2, OP_WRITE, 20));
    drain();
    check_records();
    if (count_released == 0) fail("no old frame was released");
  endtask

  // ================================================================
  // ISOLATION
  // ================================================================
  task automatic isolate_pulse(int length);
    @(negedge clk_core);
    #(0.2);
    rc_isolate = 1;
    repeat (length) @(negedge clk_core);
    rc_isolate = 0;
  endtask

  task automatic isolate_in_phase(string name, int phase, int length);
    logic [33:0] page;
    longint serial;
    automatic int commits = u_dram.count_commits;
    automatic int reads = u_dram.count_page_reads;
    automatic int sizes = u_compressor.count_sizes;
    int jobs;
    longint start;
    scenario(name);
    page = map_layout(phase == 2 ? 4 : 0, int'($urandom % 4));
    warm('{page});
    if (phase == 0) u_compressor.hold_sizes = 1;
    if (phase == 1) u_dram.hold_reads = 1;
    if (phase == 2) u_dram.page_write_wack_extra = 300;
    if (phase == 3) u_dram.write_latency_min = 200;
    if (phase == 3) u_dram.write_latency_max = 200;
    serial = make_request(0, page, 12, OP_WRITE, 60);
    wait_done(serial);
    start = cycle;
    case (phase)
      0: while (u_compressor.count_requests == 0 || u_compressor.owed.size() == 0) begin
           @(posedge clk_core);
           if (cycle - start > 5000) break;
         end
      1: while (u_dram.count_page_reads == reads) begin
           @(posedge clk_core);
           if (cycle - start > 5000) break;
         end
      2: while (!u_dram.job_beats.exists(page) || u_dram.job_beats[page] < 8) begin
           @(posedge clk_core);
           if (cycle - start > 5000) break;
         end
      default: while (u_dram.writes_waiting.size() == 0 || u_dram.writes_waiting[0].id[5:0] != 6'h2F) begin
           @(posedge clk_core);
           if (u_dram.count_commits > commits || cycle - start > 5000) break;
         end
    endcase
    if (cycle - start > 5000) fail($sformatf("job did not reach phase %0d", phase));
    cycles(3);
    jobs = u_dram.record_reads[page];
    isolate_pulse(length);
    cycles(30);
    u_compressor.hold_sizes = 0;
    u_dram.hold_reads = 0;
    cycles(400);
    u_dram.page_write_wack_extra = 0;
    u_dram.write_latency_min = 10;
    u_dram.write_latency_max = 40;
    wait_commits(commits + 1, 30000);
    if (length > 1 && phase < 3 && u_dram.record_reads[page] == jobs)
      fail($sformatf("a %0d-cycle rc_isolate pulse in phase %0d did not restart the job", length, phase));
    if (phase == 3 && u_dram.record_reads[page] != jobs) fail("an accepted commit was aborted by rc_isolate");
    cycles(100);
    serial = make_request(1, page, 12, OP_WRITE, 60);
    wait_done(serial);
    if (requests[serial].status != ST_OK) fail("write after the recompaction of an isolated job not OK");
    for (int i = 0; i < 64 + keep_rolled; i++) void'(make_request(i % 4, page, i, OP_READ));
    drain();
  endtask

  task automatic run_isolate();
    logic [31:0] value;
    logic [33:0] page;
    logic [33:0] pages[$];
    longint serial;
    int commits;

    isolate_in_phase("isolate_size_fetch", 0, 1);
    isolate_in_phase("isolate_size_fetch_long", 0, 40);
    isolate_in_phase("isolate_page_read", 1, 1);
    isolate_in_phase("isolate_page_read_long", 1, 40);
    isolate_in_phase("isolate_page_write", 2, 1);
    isolate_in_phase("late_wack_aborted", 2, 40);
    isolate_in_phase("isolate_commit", 3, 40);

    // Pulses while the engine is idle, the second one landing in each cycle of the restart.
    scenario("isolate_restart_pulses");
    page = map_layout(0, 2);
    warm('{page});
    for (int gap = 2; gap < 18 + keep_rolled; gap++) begin
      isolate_pulse(1 + gap % 2);
      cycles(gap);
      isolate_pulse(1);
      cycles(40);
    end
    recompact(page, 5, 40);

    scenario("rail_off_log");
    pages.delete();
    for (int i = 0; i < 6 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    page = map_layout(0, 1);
    pages.push_back(page);
    warm(pages);
    @(negedge clk_core);
    rc_isolate = 1;
    cycles(40);
    service_on = 0;
    wait_axi_idle();
    reg_read(REG_STATUS, value);
    if (!value[1]) fail("STATUS[1] low with rc_isolate high");
    commits = u_dram.count_commits;
    serial = make_request(2, page, 30, OP_WRITE, 50);
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 200 + keep_rolled; i++) random_request(lane, pages[$urandom % 6], 30, 0);
    wait_done(serial);
    if (requests[serial].status != ST_RETRY) fail("refused write with the rail off not RETRY");
    drain();
    cycles(50);
    reg_read(REG_LOG_COUNT, value);
    if (value[4:0] == 0) fail("refused write with the rail off not logged");
    reg_read(REG_LOG_PAGE, value);
    if (value != page[31:0]) fail($sformatf("LOG_PAGE reads %h, expected %h", value, page[31:0]));
    reg_read(REG_LOG_INFO, value);
    if (!value[31] || value[14:8] != 7'd50) fail($sformatf("LOG_INFO reads %h", value));
    if (u_dram.count_commits != commits || u_compressor.count_requests == 0 && cmp_rreq_valid)
      fail("recompaction ran with the rail off");
    rc_isolate = 0;
    service_on = 1;
    cycles(200);
    recompact(page, 30, 50);

    // Seventeen pages are refused with the rail off, a few cycles apart so that no intake fills.
    // The log keeps the first sixteen in any order. Tags with bits [21:0] set make every bit of
    // page[31:10] a one in each entry.
    scenario("retry_log_full");
    begin
      logic [33:0] refused[$];
      bit listed[logic [33:0]];
      longint serials[$];
      logic [31:0] info;
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      drain_log();
      for (int i = 0; i < 17 + keep_rolled; i++)
        refused.push_back(map_new(i % 4, 1, 0, '0, -1, int'(24'h3F_FFFF | (24'($urandom) & 24'h40_0000))));
      warm(refused);
      @(negedge clk_core);
      rc_isolate = 1;
      cycles(40);
      foreach (refused[i]) serials.push_back(make_request(i % 4, refused[i], 20, OP_WRITE, 40, 4));
      foreach (serials[i]) begin
        wait_done(serials[i]);
        if (requests[serials[i]].status != ST_RETRY) fail("refused write with the rail off not RETRY");
      end
      cycles(50);
      reg_read(REG_LOG_COUNT, value);
      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 17 refusals with the rail off", value[4:0]));
      for (int i = 0; i < 16 + keep_rolled; i++) begin
        automatic bit known = 0;
        reg_read(REG_LOG_PAGE, value);
        reg_read(REG_LOG_INFO, info);
        if (!info[31] || info[14:8] != 7'd40) fail($sformatf("LOG_INFO entry %0d reads %h", i, info));
        foreach (refused[p])
          if (!known && !listed.exists(refused[p]) && refused[p][31:0] == value && refused[p][33:32] == info[1:0]) begin
            known = 1;
            listed[refused[p]] = 1;
          end
        if (!known) fail($sformatf("log entry %0d names page %h%h, which was not refused or is listed twice", i, info[1:0],
                                   value));
      end
      reg_read(REG_LOG_INFO, info);
      if (info[31]) fail($sformatf("LOG_INFO valid after 16 entries were popped: %h", info));
      reg_read(REG_REFUSALS_LOST, value);
      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d after refusals a few cycles apart", value));
      rc_isolate = 0;
      service_on = 1;
      wait_engine_idle();
    end
  endtask

  // ================================================================
  // RESETS
  // ================================================================
  task automatic traffic_burst(logic [33:0] pages[$], int per_lane);
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < per_lane + keep_rolled; i++) random_request(lane, pages[$urandom % pages.size()], 30, 10, int'($urandom % 3));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [33:0] page;
    logic [33:0] pages[$];
    longint serial;

    for (int i = 0; i < 16 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    warm(pages);
    for (int lane = 0; lane < 4 + keep_rolled; lane++) first_pages[lane] = pages[lane];

    scenario("core_reset_outstanding");
    begin
      automatic logic [33:0] cold = map_layout(7, 2);
      automatic logic [33:0] target = map_layout(7, 0);
      warm('{target});
      u_dram.hold_fills = 1;
      u_dram.keep_across_reset = 1;
      serial = make_request(0, cold, 3, OP_READ);
      while (!(fill_open.exists(cold) && fill_open[cold] > 0)) @(posedge clk_core);
      serial = make_request(1, target, 9, OP_WRITE, 64, 400, 0);
      while (!requests[serial].size_taken) @(posedge clk_core);
      cycles(4);
      apply_reset(8, 0);
      restart_after_core_reset();
      serial = make_request(1, target, 9, OP_WRITE, 8);
      wait_done(serial);
      if (requests[serial].status != ST_OK) fail("first write after a core reset not OK with a fitting size");
      begin
        automatic logic [33:0] other = map_layout(3, 2);
        automatic longint first_read = make_request(2, other, 4, OP_READ);
        while (!(fill_open.exists(other) && fill_open[other] > 0)) @(posedge clk_core);
        u_dram.oldest_first = 1;
        u_dram.hold_fills = 0;
        wait_done(first_read);
        if (requests[first_read].status != ST_OK) fail("miss after a core reset with a stale fill in flight not OK");
        u_dram.oldest_first = 0;
      end
      for (int i = 0; i < 8 + keep_rolled; i++) void'(make_request(i % 4, cold, i, OP_READ));
      drain();
      cycles(200);
      u_dram.keep_across_reset = 0;
    end

    scenario("core_reset_traffic");
    for (int round = 0; round < 2 + keep_rolled; round++) begin
      traffic_burst(pages, 80);
      cycles(100 + int'($urandom % 200));
      apply_reset(8 + int'($urandom % 8), 0);
      restart_after_core_reset();
      traffic_burst(pages, 40);
      drain();
    end

    scenario("axi_reset_traffic");
    traffic_burst(pages, 150);
    cycles(50);
    begin
      automatic int ticket = axi_post(1, REG_IRQ_ENABLE, 32'h3);
      while (!u_axi.busy) @(posedge clk_core);
      apply_reset(0, 3);
      while (!axi_commands[ticket].done) @(posedge clk_core);
    end
    service_on = 1;
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first AXI read after an AXI reset reads ID %h", value));
    reg_read(REG_MDT_LO, value);
    if (value !== {MDT_ADDR[31:5], 5'd0}) fail("MDT_BASE_LO lost in an AXI reset alone");
    drain();

    scenario("minimum_resets");
    for (int kind = 0; kind < 3 + keep_rolled; kind++) begin
      traffic_burst(pages, 40);
      cycles(int'($urandom % 100));
      case (kind)
        0: apply_reset(8, 0);
        1: apply_reset(0, 3);
        default: apply_reset(8, 4);
      endcase
      if (kind == 1) service_on = 1;
      else restart_after_core_reset();
      traffic_burst(pages, 20);
      drain();
    end

    scenario("resets_in_axi_transfer");
    for (int kind = 0; kind < 3 + keep_rolled; kind++)
      for (int offset = 0; offset < 6 + keep_rolled; offset++) begin
        int ticket;
        service_on = 0;
        wait_axi_idle();
        ticket = axi_post(1, REG_IRQ_ENABLE, 32'h1);
        while (!u_axi.busy) @(posedge clk_core);
        repeat (offset) @(posedge clk_axi);
        case (kind)
          0: apply_reset(8, 0);
          1: apply_reset(0, 3);
          default: apply_reset(8, 4);
        endcase
        while (!axi_commands[ticket].done) @(posedge clk_core);
        if (!axi_commands[ticket].aborted && axi_commands[ticket].resp != OKAY && axi_commands[ticket].resp != SLVERR)
          fail("AXI write cut by a reset answered DECERR");
        if (kind == 1) service_on = 1;
        else restart_after_core_reset();
        reg_read(REG_IRQ_ENABLE, value);
        serial = make_request(offset % 4, pages[offset], offset, OP_READ);
        wait_done(serial);
        if (requests[serial].status != ST_OK) fail("first request after a reset not OK");
      end
    drain();
    check_records();
  endtask

  // ================================================================
  // LOST REFUSALS
  // ================================================================
  // Every outgrowing write of such a page is refused, since its overflow region has no room.
  function automatic logic [33:0] map_refusing(int bank);
    return map_new(bank, 1, 0, '0);
  endfunction

  // Ten refusals in a row at one bank, while each other bank takes three, keep the round robin
  // away from the crowded bank for three cycles in four, so its intake overflows. The other banks
  // never hold more than three, so every loss counted is the crowded bank's.
  task automatic lose_refusal_at(int bank);
    logic [33:0] crowded[$];
    logic [33:0] others[$];
    longint serials[$];
    logic [31:0] value;
    for (int i = 0; i < 10 + keep_rolled; i++) crowded.push_back(map_refusing(bank));
    for (int i = 0; i < 9 + keep_rolled; i++) others.push_back(map_refusing((bank + 1 + i / 3) % 4));
    warm(crowded);
    warm(others);
    reg_write(REG_REFUSALS_LOST, 32'h0);
    foreach (crowded[i]) serials.push_back(make_request(0, crowded[i], i, OP_WRITE, 40));
    foreach (others[i]) serials.push_back(make_request(1 + i / 3, others[i], i, OP_WRITE, 40));
    foreach (serials[i]) begin
      wait_done(serials[i]);
      if (requests[serials[i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
    end
    cycles(50);
    reg_read(REG_REFUSALS_LOST, value);
    if (value == 0) fail($sformatf("no refusal lost after ten in a row at bank %0d", bank));
    else note_refusal_lost();
  endtask

  // One refusal with the rail off and the retry log full.
  task automatic refuse_into_full_log();
    automatic logic [33:0] page = map_refusing(int'($urandom % 4));
    longint serial;
    warm('{page});
    serial = make_request(int'($urandom % 4), page, 20, OP_WRITE, 40);
    wait_done(serial);
    if (requests[serial].status != ST_RETRY) fail("refused write with the rail off not RETRY");
    cycles(50);
    note_refusal_lost();
  endtask

  task automatic run_lost_refusals();
    logic [31:0] value;
    logic [33:0] pages[$];

    scenario("refusal_bits_at_reset");
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    check_refusal_lost_bit("after power-up");
    reg_read(REG_IRQ_ENABLE, value);
    if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after power-up", value));
    for (int i = 0; i < 16 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    warm(pages);

    // After each loss the bit must outlast the condition and a clear of bits 0 to 2.
    scenario("lost_refusal_each_bank");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      wait_engine_idle();
      drain_log();
      write_irq_status(32'h8);
      check_refusal_lost_bit($sformatf("before the refusals at bank %0d", bank));
      lose_refusal_at(bank);
      check_refusal_lost_bit($sformatf("after a lost refusal at bank %0d", bank));
      cycles(500);
      check_refusal_lost_bit("500 cycles after the loss");
      write_irq_status(32'h7);
      check_refusal_lost_bit("after a write of 1 to bits 0 to 2");
      write_irq_status(32'h8);
      check_refusal_lost_bit("after a write of 1 to bit 3");
    end

    // Sixteen refusals with the rail off fill the log. The seventeenth push finds it full.
    scenario("log_full_push");
    begin
      logic [33:0] refused[$];
      longint serials[$];
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      drain_log();
      for (int i = 0; i < 17 + keep_rolled; i++) refused.push_back(map_refusing(i % 4));
      warm(refused);
      @(negedge clk_core);
      rc_isolate = 1;
      cycles(40);
      write_irq_status(32'h8);
      reg_write(REG_REFUSALS_LOST, 32'h0);
      for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(i % 4, refused[i], 20, OP_WRITE, 40, 4));
      foreach (serials[i]) wait_done(serials[i]);
      cycles(50);
      reg_read(REG_LOG_COUNT, value);
      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 16 refusals with the rail off", value[4:0]));
      check_refusal_lost_bit("with sixteen log entries and no loss");
      serials.delete();
      serials.push_back(make_request(1, refused[16], 20, OP_WRITE, 40));
      wait_done(serials[0]);
      if (requests[serials[0]].status != ST_RETRY) fail("refused write with the rail off not RETRY");
      cycles(50);
      reg_read(REG_LOG_COUNT, value);
      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 17 refusals with the rail off", value[4:0]));
      reg_read(REG_REFUSALS_LOST, value);
      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d after refusals four cycles apart", value));
      note_refusal_lost();
      check_refusal_lost_bit("after a push into the full log");
    end

    // Each lane refuses one page of its own bank in every cycle, with the rail off and the log full.
    // Every bank's intake then holds a refusal in every cycle, one is passed on to the log in every
    // cycle a few cycles after the first, and every one of those pushes is a loss. The register file
    // applies the clearing write between its W transfer and its B transfer, and the departures below
    // show refusals in every cycle from 40 before the one to 40 after the other, so a loss lands in
    // the cycle of the write. IRQ_STATUS[3] must never fall, so irq stays high throughout.
    scenario("loss_at_clear");
    begin
      logic [33:0] stream[4];
      longint serials[4][$];
      bit departed[4][longint];
      longint from;
      longint to;
      for (int lane = 0; lane < 4 + keep_rolled; lane++) stream[lane] = map_refusing(lane);
      warm('{stream[0], stream[1], stream[2], stream[3]});
      reg_write(REG_IRQ_ENABLE, 32'h8);
      check_irq_change(1, "with IRQ_STATUS[3] set and enabled");
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 240 + keep_rolled; i++) serials[lane].push_back(make_request(lane, stream[lane], i % 64, OP_WRITE, 40));
      wait_done(serials[0][60]);
      irq_hold_reason = "while a refusal is lost in every cycle";
      irq_hold_high = 1;
      write_irq_status(32'h8, 1);
      from = axi_commands[last_ticket].t_request - 40;
      to = axi_commands[last_ticket].t_response + 40;
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        foreach (serials[lane][i]) begin
          wait_done(serials[lane][i]);
          departed[lane][requests[serials[lane][i]].t_depart] = 1;
          if (requests[serials[lane][i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
        end
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (longint at = from; at <= to; at++)
          if (!departed[lane].exists(at)) begin
            fail($sformatf("lane %0d refused nothing in cycle %0d, inside the clearing write's span %0d to %0d", lane, at,
                           from, to));
            break;
          end
      cycles(100);
      irq_hold_high = 0;
      check_refusal_lost_bit("after a clearing write in a cycle with a loss");
    end

    // Writes of IRQ_STATUS and FREE_FRAME with bit 3 set must leave IRQ_ENABLE[3] clear, and a loss
    // while bit 3 is masked is still recorded.
    scenario("masked_refusal_irq");
    begin
      logic [30:0] frame;
      logic [31:0] count;
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_irq_change(0, "after IRQ_ENABLE[3] was cleared");
      irq_hold_reason = "with IRQ_ENABLE clear";
      irq_hold_low = 1;
      write_irq_status(32'h8);
      check_refusal_lost_bit("after the clearing write");
      reg_read(REG_FREE_COUNT, count);
      frame = new_frame_with(31'h8);
      if (count[3:0] < 8) begin
        frames_given.push_back(frame);
        reg_write(REG_FREE_FRAME, {1'b0, frame});
      end else begin
        reg_write(REG_FREE_FRAME, {1'b0, frame}, SLVERR);
      end
      reg_read(REG_IRQ_ENABLE, value);
      if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after writes of IRQ_STATUS and FREE_FRAME", value));
      refuse_into_full_log();
      check_refusal_lost_bit("after a loss with bit 3 masked");
      cycles(40);
      irq_hold_low = 0;
    end

    scenario("refusal_irq_enable");
    reg_write(REG_IRQ_ENABLE, 32'h8);
    check_irq_change(1, "after IRQ_ENABLE[3] was set with IRQ_STATUS[3] set");
    write_irq_status(32'h8);
    check_irq_change(0, "after IRQ_STATUS[3] was cleared");
    irq_hold_reason = "after IRQ_STATUS[3] was cleared with no loss";
    irq_hold_low = 1;
    check_refusal_lost_bit("after the clearing write");
    cycles(100);
    irq_hold_low = 0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    rc_isolate = 0;
    service_on = 1;
    cycles(200);
    drain_log();
    wait_engine_idle();

    // A core reset alone, in traffic, clears both new bits and so takes irq down.
    scenario("core_reset_refusal_irq");
    lose_refusal_at(int'($urandom % 4));
    reg_write(REG_IRQ_ENABLE, 32'hF);
    check_refusal_lost_bit("before the core reset");
    cycles(8);
    if (!irq_seen) fail("irq low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
    traffic_burst(pages, 80);
    cycles(100 + int'($urandom % 100));
    apply_reset(8, 0);
    restart_after_core_reset();
    check_refusal_lost_bit("after a core reset alone");
    reg_read(REG_IRQ_ENABLE, value);
    if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after a core reset alone", value));
    if (irq_seen) fail("irq high after a core reset alone");
    traffic_burst(pages, 40);
    drain();
    check_records();
  endtask

  // ================================================================
  // LOST BANKS
  // ================================================================
  task automatic write_lost_banks(logic [31:0] data, logic [3:0] strobe = 4'hF);
    reg_write(REG_LOST_BANKS, data, OKAY, strobe);
    note_lost_banks_write(data, strobe);
  endtask

  task automatic check_lost_banks(string what);
    logic [31:0] value;
    reg_read(REG_LOST_BANKS, value);
    if (value !== {27'd0, lost_banks})
      fail($sformatf("LOST_BANKS reads %h %s, expected %h", value, what, {27'd0, lost_banks}));
  endtask

  // What a read may show while banks lose refusals and the full log loses pushes. A bank whose entry
  // was passed on in the cycle before has room and loses nothing, so a clear in that cycle leaves its
  // bit at 0 for a cycle. The log loses a push in every cycle, so bit 4 never reads 0.
  function automatic string stream_value_fault(logic [31:0] value);
    if ((value & ~LOST_BANKS_MASK) != 0) return "bits [31:5] set";
    if (!value[LOST_LOG_BIT]) return "bit 4 clear";
    if ($countones(value[3:0]) < 3) return "more than one bank bit clear";
    return "";
  endfunction

  // Traffic with no outgrowing write, so that nothing is refused and nothing lost
  task automatic fitting_traffic(logic [33:0] pages[$], int per_lane);
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < per_lane + keep_rolled; i++)
        random_request(lane, pages[$urandom % pages.size()], 30, 0, int'($urandom % 3));
  endtask

  // The refusals of lose_refusal_at, sent without waiting for their translations
  task automatic crowd_bank(int bank, output longint serials[$]);
    logic [33:0] crowded[$];
    logic [33:0] others[$];
    for (int i = 0; i < 10 + keep_rolled; i++) crowded.push_back(map_refusing(bank));
    for (int i = 0; i < 9 + keep_rolled; i++) others.push_back(map_refusing((bank + 1 + i / 3) % 4));
    warm(crowded);
    warm(others);
    reg_write(REG_REFUSALS_LOST, 32'h0);
    foreach (crowded[i]) serials.push_back(make_request(0, crowded[i], i, OP_WRITE, 40));
    foreach (others[i]) serials.push_back(make_request(1 + i / 3, others[i], i, OP_WRITE, 40));
  endtask

  task automatic run_lost_banks();
    logic [31:0] value;
    logic [31:0] count;
    logic [33:0] pages[$];
    longint serials[$];
    int ticket;

    scenario("lost_banks_at_reset");
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    check_lost_banks("after power-up");
    reg_read(REG_LOST_BANKS | 16'h3, value);
    if (value != 0) fail($sformatf("LOST_BANKS at address %h reads %h after power-up", REG_LOST_BANKS | 16'h3, value));
    write_lost_banks(32'hFFFF_FFFF);
    check_lost_banks("after a write of all ones with nothing lost");
    reg_read(REG_LOST_BANKS + 16'h4, value, SLVERR);
    reg_write(REG_LOST_BANKS + 16'h4, 32'hFFFF_FFFF, SLVERR);
    reg_read(REG_LOST_BANKS | 16'h100, value, SLVERR);
    reg_write(REG_LOST_BANKS | 16'h100, 32'hFFFF_FFFF, SLVERR);
    for (int i = 0; i < 16 + keep_rolled; i++) pages.push_back(map_random(i % 4));
    warm(pages);

    // Even banks clear IRQ_STATUS[3] first and odd banks LOST_BANKS first, the latter with irq
    // enabled, so that each register is cleared while the other one holds its bit.
    scenario("lost_bank_each_bank");
    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
      wait_engine_idle();
      drain_log();
      write_irq_status(32'h8);
      check_lost_banks($sformatf("before the refusals at bank %0d", bank));
      lose_refusal_at(bank);
      note_lost(5'(1 << bank));
      check_lost_banks($sformatf("after a lost refusal at bank %0d", bank));
      check_refusal_lost_bit($sformatf("after a lost refusal at bank %0d", bank));
      cycles(300);
      check_lost_banks("300 cycles after the loss");
      reg_read(REG_REFUSALS_LOST, count);
      write_lost_banks(32'h0);
      check_lost_banks("after a write of 0");
      write_lost_banks(32'hFFFF_FFFF, 4'hE);
      check_lost_banks("after a write of all ones with wstrb[0] low");
      write_lost_banks(~(32'h1 << bank));
      check_lost_banks("after a write of 1 to every other bit");
      reg_read(REG_REFUSALS_LOST, value);
      if (value != count) fail($sformatf("REFUSALS_LOST reads %0d after writes to LOST_BANKS, %0d before", value, count));
      reg_write(REG_REFUSALS_LOST, 32'h0);
      check_lost_banks("after REFUSALS_LOST was cleared");
      if (bank % 2 == 0) begin
        write_irq_status(32'hF);
        check_refusal_lost_bit("after a write of 0xF to IRQ_STATUS");
        check_lost_banks("after a write of 0xF to IRQ_STATUS");
        write_lost_banks(32'hFFFF_FF00 | (32'h1 << bank), 4'h1);
        check_lost_banks("after a write of its bit with wstrb 0001");
      end else begin
        reg_write(REG_IRQ_ENABLE, 32'h8);
        check_irq_change(1, "with IRQ_STATUS[3] set and enabled");
        irq_hold_reason = "after a write to LOST_BANKS";
        irq_hold_high = 1;
        write_lost_banks(32'h1 << bank, 4'h1);
        check_lost_banks("after a write of its bit with wstrb 0001");
        check_refusal_lost_bit("after LOST_BANKS was cleared");
        cycles(8);
        irq_hold_high = 0;
        write_irq_status(32'h8);
        check_irq_change(0, "after IRQ_STATUS[3] was cleared");
        reg_write(REG_IRQ_ENABLE, 32'h0);
      end
    end

    // Reads back to back while one bank loses refusals. A read shows the bits of the cycle it is
    // carried out in, so REFUSALS_LOST above 0 means that every later read shows the bank's bit.
    scenario("read_during_loss");
    begin
      automatic int bank = int'($urandom % 4);
      bit counted = 0;
      bit seen = 0;
      bit open_requests = 1;
      wait_engine_idle();
      drain_log();
      write_irq_status(32'h8);
      crowd_bank(bank, serials);
      for (int i = 0; i < 40 + keep_rolled && (open_requests || !seen); i++) begin
        reg_read(REG_REFUSALS_LOST, count);
        reg_read(REG_LOST_BANKS, value);
        if ((value & ~LOST_BANKS_MASK) != 0 || (value[4:0] & ~(5'd1 << bank)) != 0)
          fail($sformatf("LOST_BANKS reads %h while only bank %0d loses refusals", value, bank));
        if (seen && !value[bank]) fail($sformatf("LOST_BANKS[%0d] fell with no clearing write", bank));
        counted = counted || count != 0;
        if (counted && !value[bank]) fail($sformatf("LOST_BANKS reads %h after REFUSALS_LOST counted a loss", value));
        seen = seen || value[bank];
        open_requests = 0;
        foreach (serials[s]) if (!requests[serials[s]].done) open_requests = 1;
      end
      foreach (serials[s]) wait_done(serials[s]);
      cycles(50);
      reg_read(REG_REFUSALS_LOST, count);
      if (count == 0) fail($sformatf("no refusal lost after ten in a row at bank %0d", bank));
      note_lost(5'(1 << bank));
      note_refusal_lost();
      check_lost_banks("after the reads during a loss");
      check_lost_banks("in a second read");
      write_lost_banks(32'h1F);
      check_lost_banks("after a write of 0x1F");
    end

    // Sixteen refusals with the rail off fill the log, and the seventeenth push finds it full.
    scenario("lost_banks_log_full");
    begin
      logic [33:0] refused[$];
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      drain_log();
      for (int i = 0; i < 17 + keep_rolled; i++) refused.push_back(map_refusing(i % 4));
      warm(refused);
      @(negedge clk_core);
      rc_isolate = 1;
      cycles(40);
      reg_write(REG_REFUSALS_LOST, 32'h0);
      serials.delete();
      for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(i % 4, refused[i], 20, OP_WRITE, 40, 4));
      foreach (serials[i]) wait_done(serials[i]);
      cycles(50);
      reg_read(REG_LOG_COUNT, value);
      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 16 refusals with the rail off", value[4:0]));
      check_lost_banks("with sixteen log entries and no loss");
      serials.delete();
      serials.push_back(make_request(2, refused[16], 20, OP_WRITE, 40));
      wait_done(serials[0]);
      if (requests[serials[0]].status != ST_RETRY) fail("refused write with the rail off not RETRY");
      cycles(50);
      reg_read(REG_REFUSALS_LOST, value);
      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d after refusals four cycles apart", value));
      note_lost(5'h10);
      note_refusal_lost();
      check_lost_banks("after a push into the full log");
      write_lost_banks(32'h10, 4'h1);
      check_lost_banks("after a write of 0x10");
    end

    // Each lane refuses a new page of its own bank in every cycle, with the rail off and the log
    // full. Each intake passes one entry on in every cycle, into the full log, and every other bank
    // is full, so most cycles hold losses at three banks and a push into the full log. Clearing
    // writes of all five bits go on meanwhile, each with a read of LOST_BANKS that starts 0 to 7
    // clk_axi cycles after it. Bit 4 must never read 0.
    scenario("lost_banks_at_clear");
    begin
      logic [33:0] stream[4][$];
      logic [33:0] all[$];
      longint lanes[4][$];
      bit departed[4][longint];
      longint from;
      longint to;
      longint held_from;
      longint held_to;
      logic [33:0] lock_page;
      automatic int read_after = 11;
      // One page a set, so that no page of the stream evicts another
      for (int bank = 0; bank < 4 + keep_rolled; bank++)
        for (int i = 0; i < 32 + keep_rolled; i++) begin
          stream[bank].push_back(map_new(bank, 1, 0, '0, 8 * i + 3));
          all.push_back(stream[bank][i]);
        end
      warm(all);
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (int i = 0; i < 400 + keep_rolled; i++)
          lanes[lane].push_back(make_request(lane, stream[lane][i % 32], i % 64, OP_WRITE, 40));
      wait_done(lanes[0][60]);
      reg_read(REG_LOST_BANKS, value);
      if (value !== LOST_BANKS_MASK) fail($sformatf("LOST_BANKS reads %h with every bank losing refusals", value));
      from = cycle;
      for (int offset = 0; offset < 8 + keep_rolled; offset++) begin
        ticket = axi_post(1, REG_LOST_BANKS, 32'h1F, 4'hF, offset, REG_LOST_BANKS);
        while (!axi_commands[ticket].done) @(posedge clk_core);
        check_response(ticket, OKAY);
        if (axi_commands[ticket].read_resp !== OKAY)
          fail($sformatf("read of LOST_BANKS during a clearing write answered %0d", axi_commands[ticket].read_resp));
        else if (stream_value_fault(axi_commands[ticket].read_data) != "")
          fail($sformatf("LOST_BANKS reads %h (%s) %0d clk_axi cycles after a clearing write, while every cycle has a loss",
                         axi_commands[ticket].read_data, stream_value_fault(axi_commands[ticket].read_data), offset));
      end
      to = cycle;

      // The register file applies a write in a fixed phase of clk_axi, and carries out reads in the
      // same phase, so the cycle after a clear is never read. A write that waits for a PAGE_LOCK,
      // whose response an AXI reset dropped, is applied once the lock has drained instead. Lane 3's
      // port holds the drain, and its release 0 to 15 cycles after the write starts moves the clear
      // through both phases, so that the write's own read meets the cycle after it. The locked page
      // lies in bank 3, whose lane stops anyway, since its unlock takes a cycle of the bank.
      scenario("lost_banks_held_clear");
      lock_page = map_random(3);
      held_from = cycle;
      for (int delay = 0; delay < 16 + keep_rolled; delay++) begin
        for (int lane = 0; lane < 4 + keep_rolled; lane++)
          while (send_queue[lane].size() < 200) begin
            automatic int i = lanes[lane].size();
            lanes[lane].push_back(make_request(lane, stream[lane][i % 32], i % 64, OP_WRITE, 40));
          end
        tr_hold[3] = 1;
        reg_write(REG_PAGE_HI, {30'd0, lock_page[33:32]});
        ticket = axi_post(1, REG_PAGE_LOCK, lock_page[31:0]);
        while (axi_commands[ticket].t_request == 0) @(posedge clk_core);
        cycles(6);
        apply_reset(0, 3);
        while (!axi_commands[ticket].done) @(posedge clk_core);
        ticket = axi_post(1, REG_LOST_BANKS, 32'h10, 4'h1, read_after, REG_LOST_BANKS);
        while (!u_axi.busy) @(posedge clk_core);
        cycles(delay);
        tr_hold[3] = 0;
        while (!axi_commands[ticket].done) @(posedge clk_core);
        note($sformatf("held clear, release %0d cycles after the write starts: B at %0d, read at %0d, %h", delay,
                       axi_commands[ticket].t_response, axi_commands[ticket].t_read, axi_commands[ticket].read_data));
        check_response(ticket, OKAY);
        if (axi_commands[ticket].read_resp !== OKAY || axi_commands[ticket].read_data !== LOST_BANKS_MASK)
          fail($sformatf("LOST_BANKS reads %h, response %0d, during a write of 0x10 held by a lock until %0d cycles after %s",
                         axi_commands[ticket].read_data, axi_commands[ticket].read_resp, delay,
                         "it started, while every cycle has a loss"));
        reg_write(REG_PAGE_UNLOCK, lock_page[31:0]);
      end
      held_to = cycle;
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        foreach (lanes[lane][i]) begin
          wait_done(lanes[lane][i]);
          departed[lane][requests[lanes[lane][i]].t_depart] = 1;
          if (requests[lanes[lane][i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
        end
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        for (longint at = from - 20; at <= to; at++)
          if (!departed[lane].exists(at)) begin
            fail($sformatf("lane %0d refused nothing in cycle %0d, inside the clearing writes' span %0d to %0d", lane, at,
                           from, to));
            break;
          end
      for (longint at = held_from; at <= held_to; at++)
        if (int'(departed[0].exists(at)) + int'(departed[1].exists(at)) + int'(departed[2].exists(at)) < 2) begin
          fail($sformatf("fewer than two of lanes 0 to 2 refused a write in cycle %0d, inside the held writes' span %0d to %0d",
                         at, held_from, held_to));
          break;
        end
      cycles(50);
      note_lost(5'h1F);
      note_refusal_lost();
      check_lost_banks("after the stream of losses");
      write_lost_banks(32'h1F, 4'h1);
      check_lost_banks("after the stream and a write of 0x1F");
      rc_isolate = 0;
      service_on = 1;
      cycles(200);
      drain_log();
      wait_engine_idle();
    end

    // A LOST_BANKS access from 0 to 5 clk_axi cycles into its transfer when rst_core_n falls, in
    // traffic. A read answered SLVERR returns 0; one answered OKAY returns the bits or, carried out
    // after the reset, 0. Every bit reads 0 after the reset.
    scenario("core_reset_lost_banks");
    for (int offset = 0; offset < 6 + keep_rolled; offset++) begin
      automatic int bank = offset % 4;
      automatic logic [4:0] held_bits;
      drain_log();
      lose_refusal_at(bank);
      note_lost(5'(1 << bank));
      check_lost_banks("before the core reset");
      held_bits = lost_banks;
      fitting_traffic(pages, 40);
      cycles(int'($urandom % 40));
      service_on = 0;
      wait_axi_idle();
      ticket = (offset % 2 == 0) ? axi_post(0, REG_LOST_BANKS, 0) : axi_post(1, REG_LOST_BANKS, 32'h1F);
      while (!u_axi.busy) @(posedge clk_core);
      repeat (offset) @(posedge clk_axi);
      apply_reset(8, 0);
      while (!axi_commands[ticket].done) @(posedge clk_core);
      if (axi_commands[ticket].resp != OKAY && axi_commands[ticket].resp != SLVERR)
        fail($sformatf("LOST_BANKS access cut by a core reset answered %0d", axi_commands[ticket].resp));
      if (!axi_commands[ticket].write) begin
        value = axi_commands[ticket].data;
        if (axi_commands[ticket].resp == SLVERR && value != 0)
          fail($sformatf("LOST_BANKS read answered SLVERR in a core reset returns %h", value));
        if (value != 0 && value != {27'd0, held_bits})
          fail($sformatf("LOST_BANKS read in a core reset returns %h, expected %h or 0", value, {27'd0, held_bits}));
      end
      restart_after_core_reset();
      check_lost_banks("after a core reset alone");
      fitting_traffic(pages, 20);
      drain();
    end

    // An access presented while the core is in reset is taken in the first cycle of AWREADY or ARREADY.
    scenario("first_access_after_core_reset");
    for (int write = 0; write < 2 + keep_rolled; write++) begin
      automatic int bank = int'($urandom % 4);
      drain_log();
      lose_refusal_at(bank);
      note_lost(5'(1 << bank));
      check_lost_banks("before the core reset");
      fitting_traffic(pages, 40);
      cycles(int'($urandom % 40));
      apply_reset(8, 0);
      ticket = write ? axi_post(1, REG_LOST_BANKS, 32'hFFFF_FFFF) : axi_post(0, REG_LOST_BANKS, 0);
      restart_after_core_reset();
      if (axi_commands[ticket].resp !== OKAY)
        fail($sformatf("first LOST_BANKS %s after a core reset answered %0d", write ? "write" : "read",
                       axi_commands[ticket].resp));
      if (!write && axi_commands[ticket].data !== 0)
        fail($sformatf("first LOST_BANKS read after a core reset returns %h", axi_commands[ticket].data));
      check_lost_banks("after a core reset alone");
      drain();
    end

    // An AXI reset alone, in traffic, first with a read of LOST_BANKS in flight and then with
    // clearing writes in flight. The register file keeps the bits, and a read presented when the
    // pin rises is taken in the first cycle of ARREADY.
    scenario("axi_reset_lost_banks");
    begin
      automatic int bank = int'($urandom % 4);
      drain_log();
      lose_refusal_at(bank);
      note_lost(5'(1 << bank));
      fitting_traffic(pages, 150);
      cycles(50);
      service_on = 0;
      wait_axi_idle();
      ticket = axi_post(0, REG_LOST_BANKS, 0);
      while (!u_axi.busy) @(posedge clk_core);
      apply_reset(0, 3);
      while (!axi_commands[ticket].done) @(posedge clk_core);
      ticket = axi_post(0, REG_LOST_BANKS, 0);
      while (!axi_commands[ticket].done) @(posedge clk_core);
      if (axi_commands[ticket].resp !== OKAY || axi_commands[ticket].data !== {27'd0, lost_banks})
        fail($sformatf("first LOST_BANKS read after an AXI reset alone returns %h, response %0d, expected %h",
                       axi_commands[ticket].data, axi_commands[ticket].resp, {27'd0, lost_banks}));
      for (int offset = 0; offset < 4 + keep_rolled; offset++) begin
        automatic logic [4:0] held_bits;
        if (lost_banks == 0) begin
          drain_log();
          lose_refusal_at(bank);
          note_lost(5'(1 << bank));
        end
        held_bits = lost_banks;
        fitting_traffic(pages, 40);
        cycles(20);
        ticket = axi_post(1, REG_LOST_BANKS, 32'h1 << bank);
        while (!u_axi.busy) @(posedge clk_core);
        repeat (offset) @(posedge clk_axi);
        apply_reset(0, 3);
        while (!axi_commands[ticket].done) @(posedge clk_core);
        reg_read(REG_LOST_BANKS, value);
        if (value != {27'd0, held_bits} && value != {27'd0, held_bits & ~(5'd1 << bank)})
          fail($sformatf("LOST_BANKS reads %h after an AXI reset cut a write of %h, expected %h or %h", value,
                         32'h1 << bank, {27'd0, held_bits}, {27'd0, held_bits & ~(5'd1 << bank)}));
        lost_banks = value[4:0];
      end
      service_on = 1;
      drain();
    end
    check_records();
  endtask

  // ================================================================
  // PAGE LOCKS
  // ================================================================
  localparam int RELEASE_WAIT_AXI_CYCLES = 1500; // bound on a PAGE_LOCK that no RELEASE read should hold

  // The lines are stored as for a record of code 1, so that software can later give the page a
  // valid record over them.
  function automatic logic [33:0] map_invalid(int bank);
    automatic md_entry_t entry = '0;
    automatic logic [33:0] page = fresh_page(bank);
    int sizes[64];
    foreach (sizes[i]) sizes[i] = 1 + int'($urandom % 16);
    entry.base = new_frame();
    entry.code = 3'd1;
    map_page(page, entry, sizes);
    return page;
  endfunction

  task automatic wait_fill_issued(logic [33:0] page);
    automatic longint start = cycle;
    while (!fill_active(page) && cycle - start < 500) @(posedge clk_core);
    if (!fill_active(page)) fail($sformatf("no fill of page %h sent", page));
  endtask

  task automatic check_first_read_after_unlock(int lane, logic [33:0] page, int index);
    automatic longint serial = make_request(lane, page, index, OP_READ);
    automatic logic [39:0] expected = regular_addr(latest_entry(page), index);
    wait_done(serial);
    if (requests[serial].status != ST_OK || requests[serial].addr != expected)
      fail($sformatf("first read after PAGE_UNLOCK answered %0d at %h, the new record gives %h", requests[serial].status,
                     requests[serial].addr, expected));
  endtask

  task automatic run_page_locks();
    logic [31:0] value;

    // Two lanes miss a page whose record is not valid, and share one MSHR entry. PAGE_LOCK comes
    // while the fill is out, so the lock marks the entry and both misses get RETRY. The other two
    // lanes read the page every few cycles from the lock on. Those accepted from the fourth edge
    // after the W transfer get RETRY, and earlier ones may still get FAULT.
    scenario("lock_invalid_record");
    for (int trial = 0; trial < 4 + keep_rolled; trial++) begin
      automatic logic [33:0] page = map_invalid(trial);
      automatic md_entry_t entry;
      longint joined[$];
      longint racing[$];
      longint effect;
      int ticket;
      u_dram.read_latency_min = 150;
      u_dram.read_latency_max = 150;
      reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
      joined.push_back(make_request(trial, page, 1, OP_READ));
      joined.push_back(make_request((trial + 1) % 4, page, 2, OP_READ));
      wait_fill_issued(page);
      software_windows[page].push_back('{cycle, FOREVER});
      ticket = axi_post(1, REG_PAGE_LOCK, page[31:0]);
      for (int i = 0; i < 80 + keep_rolled; i++)
        racing.push_back(make_request((trial + 2 + i % 2) % 4, page, 3 + i % 60, OP_READ, 8, i < 2 ? 0 : 5));
      while (!axi_commands[ticket].done) @(posedge clk_core);
      check_response(ticket, OKAY);
      effect = axi_commands[ticket].t_request + 4;
      begin
        automatic int wrong_joined = 0;
        automatic int wrong_racing = 0;
        automatic int counted = 0;
        automatic string first = "";
        foreach (joined[i]) begin
          wait_done(joined[i]);
          if (requests[joined[i]].status != ST_RETRY) begin
            if (first == "") first = $sformatf("%0d for %s", requests[joined[i]].status, describe(requests[joined[i]]));
            wrong_joined++;
          end
        end
        foreach (racing[i]) begin
          wait_done(racing[i]);
          if (requests[racing[i]].t_accept >= effect) counted++;
          if (requests[racing[i]].t_accept >= effect && requests[racing[i]].status != ST_RETRY) begin
            if (first == "") first = $sformatf("%0d for %s", requests[racing[i]].status, describe(requests[racing[i]]));
            wrong_racing++;
          end
        end
        if (wrong_joined + wrong_racing > 0)
          fail($sformatf("%0d of 2 misses in the MSHR entry that PAGE_LOCK marked and %0d of %0d reads accepted %s %0d, %s%s",
                         wrong_joined, wrong_racing, counted, "from the fourth edge after its W transfer at",
                         axi_commands[ticket].t_request, "answered other than RETRY, first ", first));
      end
      u_dram.read_latency_min = 20;
      u_dram.read_latency_max = 60;
      entry = moved_entry(page, 2);
      entry.valid = 1;
      software_unlock(page, entry);
      check_first_read_after_unlock(trial, page, 9);
      drain();
    end

    // A miss of an uncached page, then PAGE_LOCK of the page while its fill is out. From the lock
    // on, the miss's lane streams hits of a page in another bank, which overtake the miss. The
    // lock may answer only after the miss has left, and the first read after the unlock must
    // fetch the new record.
    scenario("lock_waits_for_miss");
    for (int trial = 0; trial < 4 + keep_rolled; trial++) begin
      automatic int lane = trial;
      automatic int bank = (trial + 2) % 4;
      automatic int latency = 60 + 40 * trial;
      automatic logic [33:0] page = map_random(bank);
      automatic logic [33:0] hot = map_random((bank + 1 + trial % 3) % 4);
      longint miss;
      int ticket;
      warm('{hot});
      u_dram.read_latency_min = latency;
      u_dram.read_latency_max = latency;
      reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
      miss = make_request(lane, page, 5, OP_READ);
      wait_accepted(miss, 0);
      software_windows[page].push_back('{cycle, FOREVER});
      ticket = axi_post(1, REG_PAGE_LOCK, page[31:0]);
      for (int i = 0; i < latency + 60 + keep_rolled; i++) void'(make_request(lane, hot, i % 64, OP_READ));
      while (!axi_commands[ticket].done) @(posedge clk_core);
      check_response(ticket, OKAY);
      software_unlock(page, moved_entry(page, 5));
      check_first_read_after_unlock((lane + 1) % 4, page, 7);
      wait_done(miss);
      if (axi_commands[ticket].t_response <= requests[miss].t_depart)
        fail($sformatf("PAGE_LOCK answered at %0d, before the miss of its page accepted ahead of it at %0d left lane %0d at %0d",
                       axi_commands[ticket].t_response, requests[miss].t_accept, lane, requests[miss].t_depart));
      drain();
    end
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;

    // Nine pages are recompacted one after another and software reads no RELEASE, so eight old
    // frames fill the release FIFO and the ninth waits for room with its page already unlocked.
    // PAGE_LOCK of the ninth page must answer once the page has drained. The write's own read of
    // RELEASE, 3,000 cycles after it, bounds the wait, and the response must come before it.
    scenario("lock_with_release_full");
    begin
      logic [33:0] refused[$];
      longint serial;
      int ticket;
      int commits;
      automatic int popped = 0;
      wait_engine_idle();
      service_on = 0;
      wait_axi_idle();
      do begin
        reg_read(REG_RELEASE, value);
        if (value[31]) check_release(value[30:0]);
      end while (value[31]);
      for (int i = 0; i < 9 + keep_rolled; i++) refused.push_back(map_refusing(i % 4));
      warm(refused);
      foreach (refused[i]) begin
        reg_read(REG_FREE_COUNT, value);
        if (value[3:0] == 0) push_frame();
        commits = u_dram.count_commits;
        serial = make_request(i % 4, refused[i], 9, OP_WRITE, 40);
        wait_done(serial);
        if (requests[serial].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
        wait_commits(commits + 1);
        cycles(100);
      end
      reg_read(REG_STATUS, value);
      if (!value[4]) fail("STATUS shows the release FIFO empty after nine commits and no read of RELEASE");
      serial = make_request(1, refused[8], 9, OP_WRITE, 40);
      wait_done(serial);
      if (requests[serial].status != ST_OK)
        fail($sformatf("retried write of the ninth recompacted page answered %0d, expected OK", requests[serial].status));
      software_windows[refused[8]].push_back('{cycle, FOREVER});
      reg_write(REG_PAGE_HI, {30'd0, refused[8][33:32]});
      ticket = axi_post(1, REG_PAGE_LOCK, refused[8][31:0], 4'hF, RELEASE_WAIT_AXI_CYCLES, REG_RELEASE);
      while (!axi_commands[ticket].done) @(posedge clk_core);
      check_response(ticket, OKAY);
      if (axi_commands[ticket].t_response >= axi_commands[ticket].t_read_request)
        fail($sformatf("PAGE_LOCK of a page whose old frame waits for the full release FIFO answered %0d cycles after its W %s",
                       axi_commands[ticket].t_response - axi_commands[ticket].t_request,
                       $sformatf("transfer, only after a read of RELEASE at %0d", axi_commands[ticket].t_read_request)));
      if (axi_commands[ticket].read_resp !== OKAY || !axi_commands[ticket].read_data[31])
        fail($sformatf("read of RELEASE with eight frames released reads %h, response %0d", axi_commands[ticket].read_data,
                       axi_commands[ticket].read_resp));
      else begin
        check_release(axi_commands[ticket].read_data[30:0]);
        popped++;
      end
      do begin
        reg_read(REG_RELEASE, value);
        if (value[31]) begin
          check_release(value[30:0]);
          popped++;
        end
      end while (value[31] && popped < 12);
      if (popped != 9) fail($sformatf("%0d old frames read from RELEASE after nine commits", popped));
      software_unlock(refused[8], latest_entry(refused[8]));
      service_on = 1;
    end
    drain();
    check_records();
  endtask

  // ================================================================
  // RESET RACES
  // ================================================================
  // Three cold pages a bank are read, and two cached pages a bank take an exception update. The
  // DRAM controller holds the fills and the write acknowledges past a core reset and returns
  // them afterwards with their old ids, each once a new request has taken its id. After the
  // reset software moves the cold pages to new frames and codes, and the same pages are read
  // and updated again. The AXI pin falls and rises with the core pin, or pulses inside it.
  task automatic late_replies(string name, bit axi_inside);
    logic [33:0] cold[$];
    logic [33:0] updated[$];
    longint start;
    int fills;
    int writes;
    int met;
    scenario(name);

    // Each page in a set of its own, so that no page evicts another and every fill goes out at once
    for (int i = 0; i < 12 + keep_rolled; i++) cold.push_back(map_random(i % 4, unused_set(i % 4)));
    for (int i = 0; i < 8 + keep_rolled; i++) updated.push_back(map_new(i % 4, 1, 4, '0, unused_set(i % 4)));
    warm(updated);

    // TRAFFIC HELD ACROSS THE RESET
    u_dram.keep_across_reset = 1;
    u_dram.stale_on_reuse = 1;
    u_dram.read_latency_min = 250;
    u_dram.read_latency_max = 420;
    u_dram.write_latency_min = 5;
    u_dram.write_latency_max = 10;
    u_dram.wack_delay_min = 200;
    u_dram.wack_delay_max = 300;
    fills = u_dram.count_fills;
    writes = u_dram.count_writethroughs;
    foreach (cold[i]) void'(make_request(i % 4, cold[i], i, OP_READ));
    foreach (updated[i]) void'(make_request((i + 1) % 4, updated[i], 10, OP_WRITE, 40));
    start = cycle;
    while ((u_dram.count_fills < fills + 12 || u_dram.count_writethroughs < writes + 8) && cycle - start < 400)
      @(posedge clk_core);
    if (u_dram.count_fills < fills + 12 || u_dram.count_writethroughs < writes + 8)
      fail($sformatf("%0d fills and %0d write-throughs sent, expected 12 and 8", u_dram.count_fills - fills,
                     u_dram.count_writethroughs - writes));
    cycles(10 + int'($urandom % 31));
    met = u_dram.count_stale_met;
    if (axi_inside) begin
      automatic int offset = 1 + int'($urandom % 4);
      automatic int axi_cycles = 3 + int'($urandom % 2);
      apply_reset(offset + 2 * axi_cycles + 2 + int'($urandom % 11), axi_cycles, offset);
    end else begin
      automatic int length = 8 + 2 * int'($urandom % 5);
      apply_reset(length, length / 2);
    end
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
    u_dram.write_latency_min = 10;
    u_dram.write_latency_max = 40;
    u_dram.wack_delay_min = 1;
    u_dram.wack_delay_max = 8;

    // NEW RECORDS DURING THE SWEEP
    program_block();
    foreach (cold[i]) begin
      software_lock(cold[i]);
      software_unlock(cold[i], moved_entry(cold[i], 1 + int'($urandom % 5)));
    end
    while (ready_rose < core_released_at) @(posedge clk_core);
    service_on = 1;

    // NEW TRAFFIC ON THE SAME PAGES
    foreach (cold[i])
      for (int lane = 0; lane < 4 + keep_rolled; lane++) void'(make_request(lane, cold[i], int'($urandom % 64), OP_READ));
    warm(updated);
    foreach (updated[i]) begin
      void'(make_request(i % 4, updated[i], 20, OP_WRITE, 40));
      void'(make_request(i % 4, updated[i], 30, OP_WRITE, 40));
    end
    drain();
    note($sformatf("%0d stale replies met a new request of their id", u_dram.count_stale_met - met));
    if (u_dram.count_stale_met - met < 8)
      fail($sformatf("only %0d stale replies returned while a new request held their id", u_dram.count_stale_met - met));
    u_dram.release_stale = 1;
    start = cycle;
    while (u_dram.stale_left() > 0 && cycle - start < 2000) @(posedge clk_core);
    if (u_dram.stale_left() > 0) fail($sformatf("%0d stale replies not returned", u_dram.stale_left()));
    u_dram.release_stale = 0;
    u_dram.stale_on_reuse = 0;
    u_dram.keep_across_reset = 0;
    for (int lane = 0; lane < 4 + keep_rolled; lane++)
      for (int i = 0; i < 20 + keep_rolled; i++) begin
        automatic logic [33:0] page = i % 2 ? cold[$urandom % 12] : updated[$urandom % 8];
        void'(make_request(lane, page, int'($urandom % 64), OP_READ));
      end
    drain();
    check_records();
  endtask

  // rst_axi_n falls the given number of core cycles after the request of a command (the AR transfer
  // of a read, the AW and W transfers of a write) and stays low for three clk_axi cycles.
  task automatic axi_reset_after_request(int ticket, int delay);
    while (axi_commands[ticket].t_request == 0 && !axi_commands[ticket].done) begin
      @(negedge clk_core);
      #(0.1);
    end
    repeat (delay) @(negedge clk_core);
    #(0.1);
    rst_axi_n = 0;
    repeat (6) @(negedge clk_core);
    rst_axi_n = 1;
  endtask

  // Core cycles from the AR transfer to the R transfer of a read with no reset near it
  task automatic read_turnaround(logic [15:0] addr, output int turnaround);
    automatic int ticket = axi_post(0, addr, 0);
    while (!axi_commands[ticket].done) @(posedge clk_core);
    check_response(ticket, OKAY);
    turnaround = int'(axi_commands[ticket].t_response - axi_commands[ticket].t_request);
  endtask

  task automatic run_reset_races();
    logic [31:0] value;
    longint serial;
    int ticket;
    int turnaround;
    bit held;

    // A committed job's old frame is the only entry of the release FIFO. rst_axi_n falls in each
    // core cycle from the AR transfer of a read of RELEASE to five cycles after its R transfer
    // would have come, while the master holds RREADY high through its reset. The frame must reach
    // software exactly once, in a response that the master took out of reset. A cut read leaves
    // the frame for the next delay's read, so a new job is needed only after a delivery.
    scenario("axi_reset_release_read");
    wait_engine_idle();
    service_on = 0;
    wait_axi_idle();
    do begin
      reg_read(REG_RELEASE, value);
      if (value[31]) check_release(value[30:0]);
    end while (value[31]);
    read_turnaround(REG_RELEASE, turnaround);
    u_axi.rready_in_reset = 1;
    held = 0;
    begin
      logic [30:0] frame;
      for (int delay = 0; delay <= turnaround + 5 + keep_rolled; delay++) begin
        if (!held) begin
          automatic logic [33:0] page = map_refusing(delay % 4);
          automatic int commits = u_dram.count_commits;
          automatic int reads = 0;
          warm('{page});
          frame = latest_entry(page).base;
          reg_read(REG_FREE_COUNT, value);
          if (value[3:0] == 0) push_frame();
          serial = make_request(delay % 4, page, 9, OP_WRITE, 40);
          wait_done(serial);
          if (requests[serial].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
          wait_commits(commits + 1);
          do begin
            reg_read(REG_STATUS, value);
            reads++;
          end while (!value[4] && reads < 50);
          if (!value[4]) fail("STATUS shows the release FIFO empty after a commit");
          held = 1;
        end
        ticket = axi_post(0, REG_RELEASE, 0);
        axi_reset_after_request(ticket, delay);
        while (!axi_commands[ticket].done) @(posedge clk_core);
        if (!axi_commands[ticket].aborted) begin
          value = axi_commands[ticket].data;
          if (axi_commands[ticket].resp !== OKAY || value[31] !== 1'b1 || value[30:0] !== frame)
            fail($sformatf("read of RELEASE taken out of reset, with rst_axi_n falling %0d core cycles after its AR %s %h, %s %h",
                           delay, "transfer, reads", value, "while the FIFO held only the old frame", frame));
          else check_release(frame);
          held = 0;
          reg_read(REG_RELEASE, value);
          if (value[31] !== 1'b0)
            fail($sformatf("RELEASE reads %h after its only frame was taken in a read with rst_axi_n falling %0d %s", value,
                           delay, "core cycles after the AR transfer"));
        end else begin
          reg_read(REG_STATUS, value);
          if (value[4] !== 1'b1) begin
            fail($sformatf("STATUS shows the release FIFO empty after the only read of frame %h was cut by rst_axi_n %s %0d %s",
                           frame, "falling", delay, "core cycles after its AR transfer"));
            held = 0;
          end
        end
      end
      if (held) begin
        reg_read(REG_RELEASE, value);
        if (value[31] !== 1'b1 || value[30:0] !== frame)
          fail($sformatf("RELEASE reads %h after cut reads, expected the old frame %h", value, frame));
        else check_release(frame);
      end
    end
    u_axi.rready_in_reset = 0;

    // The same for LOG_INFO, with one refusal in the retry log while the rail is isolated.
    scenario("axi_reset_log_read");
    drain_log();
    @(negedge clk_core);
    rc_isolate = 1;
    cycles(40);
    read_turnaround(REG_LOG_INFO, turnaround);
    u_axi.rready_in_reset = 1;
    held = 0;
    begin
      logic [33:0] page;
      logic [31:0] low;
      for (int delay = 0; delay <= turnaround + 5 + keep_rolled; delay++) begin
        if (!held) begin
          page = map_refusing(delay % 4);
          warm('{page});
          serial = make_request(delay % 4, page, 20, OP_WRITE, 40);
          wait_done(serial);
          if (requests[serial].status != ST_RETRY) fail("refused write with the rail off not RETRY");
          cycles(50);
          reg_read(REG_LOG_COUNT, value);
          if (value[4:0] != 5'd1) fail($sformatf("LOG_COUNT reads %0d after one refusal with the rail off", value[4:0]));
          held = 1;
        end
        reg_read(REG_LOG_PAGE, low);
        if (low !== page[31:0])
          fail($sformatf("LOG_PAGE reads %h, while the log held only the refusal of page %h", low, page));
        ticket = axi_post(0, REG_LOG_INFO, 0);
        axi_reset_after_request(ticket, delay);
        while (!axi_commands[ticket].done) @(posedge clk_core);
        if (!axi_commands[ticket].aborted) begin
          value = axi_commands[ticket].data;
          if (axi_commands[ticket].resp !== OKAY || value[31] !== 1'b1 || value[14:8] !== 7'd40 || value[1:0] !== page[33:32])
            fail($sformatf("read of LOG_INFO taken out of reset, with rst_axi_n falling %0d core cycles after its AR %s %h, %s %h",
                           delay, "transfer, reads", value, "while the log held only the refusal of page", page));
          held = 0;
          reg_read(REG_LOG_INFO, value);
          if (value[31] !== 1'b0)
            fail($sformatf("LOG_INFO reads %h after its only entry was taken in a read with rst_axi_n falling %0d %s", value,
                           delay, "core cycles after the AR transfer"));
        end else begin
          reg_read(REG_LOG_COUNT, value);
          if (value[4:0] !== 5'd1) begin
            fail($sformatf("LOG_COUNT reads %0d after the only read of the refusal of page %h was cut by rst_axi_n %s %0d %s",
                           value[4:0], page, "falling", delay, "core cycles after its AR transfer"));
            held = 0;
          end
        end
      end
      if (held) begin
        reg_read(REG_LOG_INFO, value);
        if (value[31] !== 1'b1 || value[14:8] !== 7'd40 || value[1:0] !== page[33:32])
          fail($sformatf("LOG_INFO reads %h after cut reads, expected the refusal of page %h", value, page));
      end
    end
    u_axi.rready_in_reset = 0;
    rc_isolate = 0;
    service_on = 1;
    cycles(200);
    wait_engine_idle();

    // The first core reset after power-up is this reset of both pins, so the scenarios above
    // use AXI resets alone.
    late_replies("late_replies_both_pins", 0);

    scenario("core_reset_alone");
    apply_reset(8, 0);
    restart_after_core_reset();

    late_replies("late_replies_axi_inside", 1);
    late_replies("late_replies_both_pins_again", 0);
    late_replies("late_replies_axi_inside_again", 1);

    drain();
    check_records();
  endtask

  // ================================================================
  // UNLOCK WITH LANES ASKING
  // ================================================================
  localparam int ASK_FILL_CYCLES = 140;          // DRAM latency of every fill in these scenarios
  localparam int MISS_OWN_CYCLES = 20;           // issue, load, replay and port of a lone miss beyond the fill
  localparam int REPLAY_CYCLES = 2;              // bank cycles of one replayed target, hole included

  // A miss's fill data may wait in the DRAM port while the bank's fill buffer replays one chain, of at
  // most four targets in each MSHR entry of the bank, and a miss of another bank may wait behind it.
  localparam int MISS_MARGIN = MISS_OWN_CYCLES + 4 * MSHR_ENTRIES * REPLAY_CYCLES;

  // While asking is set, lanes 1 and 2 each keep two reads of the asked page queued, so that each
  // offers the next one in the cycle after one is accepted, as a transaction layer that retries at once.
  bit          asking = 0;
  logic [33:0] asked_page;
  longint      asked[$];
  longint      ask_traffic[$];                   // every request of the scenario
  bit          start_at_response[4] = '{default: 0};

  always @(posedge clk_core) begin
    if (asking)
      for (int lane = 1; lane < 3 + keep_rolled; lane++)
        while (send_queue[lane].size() < 2) begin
          asked.push_back(make_request(lane, asked_page, int'($urandom % 64), OP_READ));
          ask_traffic.push_back(asked[$]);
        end
  end

  // A paused lane presents its queued requests from the cycle of the next AXI write response.
  always @(negedge clk_core) begin
    if (axi_bvalid && axi_bready)
      for (int lane = 0; lane < 4 + keep_rolled; lane++)
        if (start_at_response[lane]) begin
          start_at_response[lane] = 0;
          lane_paused[lane] = 0;
        end
  end

  function automatic void pause_until_response(int lane);
    lane_paused[lane] = 1;
    start_at_response[lane] = 1;
  endfunction

  function automatic longint ask_read(int lane, logic [33:0] page, int index, int gap = 0);
    ask_traffic.push_back(make_request(lane, page, index, OP_READ, 8, gap));
    return ask_traffic[$];
  endfunction

  // An upper bound on the live MSHR entries of a request's bank when its lookup was decided. Every
  // live entry holds a request of the bank that has not left or left in the last few cycles, and a
  // lookup is decided up to eight cycles after its acceptance, so the requests accepted by then count.
  // The requests of one page fill an entry four at a time before they take another. A page's requests
  // before the unlock's W transfer and after its response are in different chains, and those in
  // between may be in either, which costs one entry more.
  function automatic bit bank_may_be_full(longint serial, longint unlock_w = FOREVER, longint unlock_response = FOREVER);
    automatic request_t r = requests[serial];
    automatic int entries = 0;
    int open[logic [35:0]];
    foreach (ask_traffic[i]) begin
      automatic request_t other = requests[ask_traffic[i]];
      automatic logic [1:0] part = other.t_accept < unlock_w ? 2'd0 : (other.t_accept < unlock_response ? 2'd1 : 2'd2);
      if (ask_traffic[i] == serial || !other.accepted || other.page[1:0] != r.page[1:0]) continue;
      if (other.t_accept <= r.t_accept + 8 && (!other.done || other.t_depart + 8 >= r.t_accept))
        open[{part, other.page}] = open.exists({part, other.page}) ? open[{part, other.page}] + 1 : 1;
    end
    foreach (open[key]) entries += (open[key] + 3) / 4 + int'(key[35:34] == 2'd1);
    return entries >= MSHR_ENTRIES;
  endfunction

  // A miss of another page must be answered OK within one fill time and the margin.
  function automatic void judge_miss(longint serial, string what);
    automatic request_t r = requests[serial];
    if (!r.done) fail($sformatf("%s not answered: %s", what, describe(r)));
    else if (r.status != ST_OK) fail($sformatf("%s answered %0d: %s", what, r.status, describe(r)));
    else if (r.t_depart - r.t_accept > ASK_FILL_CYCLES + MISS_MARGIN)
      fail($sformatf("%s answered %0d cycles after its acceptance, more than the fill latency %0d and the margin %0d: %s",
                     what, r.t_depart - r.t_accept, ASK_FILL_CYCLES, MISS_MARGIN, describe(r)));
  endfunction

  // A read of the locked page is judged by the cycle of its acceptance: from the lock's effect to the
  // W transfer of PAGE_UNLOCK RETRY, up to the unlock's response RETRY or the new record, and from the
  // response on the new record, with RETRY only where every miss entry of the bank may be in use.
  function automatic void judge_locked_page(logic [33:0] page, longint serials[$], longint lock_from, longint unlock_w,
                                            longint unlock_response);
    automatic md_entry_t entry = latest_entry(page);
    automatic string span[3] = '{"from the lock's effect to the W transfer of PAGE_UNLOCK, answered other than RETRY",
                                 "from the W transfer of PAGE_UNLOCK to its response, answered other than RETRY or the new record",
                                 "from the PAGE_UNLOCK response on, answered other than the new record and not RETRY for want of a miss entry"};
    automatic int wrong[3] = '{default: 0};
    automatic int counted[3] = '{default: 0};
    automatic string first[3] = '{default: ""};
    foreach (serials[i]) begin
      automatic request_t r = requests[serials[i]];
      automatic bit is_new = r.status == ST_OK && r.addr == regular_addr(entry, r.index);
      automatic int phase = r.t_accept < unlock_w ? 0 : (r.t_accept < unlock_response ? 1 : 2);
      automatic bit bad;
      if (!r.done || r.t_accept < lock_from) continue;
      case (phase)
        0: bad = r.status != ST_RETRY;
        1: bad = r.status != ST_RETRY && !is_new;
        default: bad = !is_new && !(r.status == ST_RETRY && bank_may_be_full(serials[i], unlock_w, unlock_response));
      endcase
      counted[phase]++;
      if (bad) begin
        if (wrong[phase] == 0) first[phase] = $sformatf("status %0d addr %h for %s", r.status, r.addr, describe(r));
        wrong[phase]++;
      end
    end
    for (int phase = 0; phase < 3 + keep_rolled; phase++)
      if (wrong[phase] > 0)
        fail($sformatf("%0d of %0d reads of page %h accepted %s (lock %0d, unlock W %0d, response %0d), first %s",
                       wrong[phase], counted[phase], page, span[phase], lock_from, unlock_w, unlock_response, first[phase]));
    if (counted[2] == 0) fail($sformatf("no read of page %h accepted after the PAGE_UNLOCK response at %0d", page, unlock_response));
  endfunction

  // Page P of bank 1 is not cached and its record is not valid. A read of P on lane 2 has its fill out
  // when PAGE_LOCK of P comes, and reads of P join the marked entry:
  // - JOIN_ALL_LANES: on the four lanes in turn, one every three cycles
  // - JOIN_BUT_LANE_0: on lanes 1 to 3 in turn, so that lane 0 holds no target of P
  // - JOIN_ASKING_FIRST: one on lane 1, one on lane 2, then the rest on lane 3 back to back, so that
  //   lanes 1 and 2 have their answers at the head of the chain and lane 3 holds the tail
  // Lanes 1 and 2 ask for P from the lock's response, or with JOIN_ASKING_FIRST from the cycle that the
  // last joining read is accepted, and software writes a valid record of P and unlocks at once. Lane 0
  // reads P from the unlock's response on if probe_reads is not 0. While the lanes still ask, a page Q
  // of bank 1 and a page R of bank 3 miss. With cut_lock an AXI reset drops the lock's response, and the
  // unlock is written as soon as the master is out of reset, so the register file holds the unlock until
  // the lock has drained; lanes that ask from the lock's response start then.
  typedef enum int {JOIN_ALL_LANES, JOIN_BUT_LANE_0, JOIN_ASKING_FIRST} join_plan_t;

  task automatic unlock_with_lanes_asking(string name, int joining, join_plan_t plan, int probe_reads, bit cut_lock);
    automatic logic [33:0] page = map_invalid(1);
    automatic logic [33:0] same_bank = map_random(1, unused_set(1, int'(page[9:2])));
    automatic logic [33:0] other_bank = map_random(3);
    automatic md_entry_t entry = moved_entry(page, 2);
    automatic int fills_before;
    automatic int fills_asking;
    automatic longint lock_from;
    automatic int unlock = 0;
    longint first;
    longint joined[$];
    longint q;
    longint r;
    int lock;
    scenario(name);
    asked.delete();
    ask_traffic.delete();
    u_dram.read_latency_min = ASK_FILL_CYCLES;
    u_dram.read_latency_max = ASK_FILL_CYCLES;
    entry.valid = 1;
    reg_write(REG_PAGE_HI, {30'd0, page[33:32]});
    asked_page = page;

    // Read and lock
    first = ask_read(2, page, 1);
    wait_fill_issued(page);
    cycles(14);
    software_windows[page].push_back('{cycle, FOREVER});
    lock = axi_post(1, REG_PAGE_LOCK, page[31:0]);
    if (cut_lock) fork
      axi_reset_after_request(lock, 4);
    join_none
    while (axi_commands[lock].t_request == 0) @(posedge clk_core);
    lock_from = axi_commands[lock].t_request + 4;
    if (cut_lock) begin
      while (!axi_commands[lock].done || !rst_axi_n) @(posedge clk_core);
      if (!axi_commands[lock].aborted) fail("PAGE_LOCK answered before the AXI reset could cut its response");
      unlock_at_once(page, entry, probe_reads, plan != JOIN_ASKING_FIRST, joined, fills_before, unlock);
    end

    // Reads that join the marked entry
    while (cycle < lock_from + 16) @(posedge clk_core);
    for (int i = 0; i < joining + keep_rolled; i++)
      case (plan)
        JOIN_ALL_LANES: joined.push_back(ask_read(i % 4, page, 3 + i % 60, i < 4 ? 0 : 3));
        JOIN_BUT_LANE_0: joined.push_back(ask_read(1 + i % 3, page, 3 + i % 60, i < 3 ? 0 : 3));
        default: joined.push_back(ask_read(i < 2 ? i + 1 : 3, page, 3 + i % 60));
      endcase
    foreach (joined[i]) while (!requests[joined[i]].accepted && requests[joined[i]].lane != 0) @(posedge clk_core);
    if (plan == JOIN_ASKING_FIRST) asking = 1;
    if (!cut_lock) begin
      if (plan != JOIN_ASKING_FIRST) begin
        pause_until_response(1);
        pause_until_response(2);
        asking = 1;
      end
      while (!axi_commands[lock].done) @(posedge clk_core);
      check_response(lock, OKAY);
      unlock_at_once(page, entry, probe_reads, 0, joined, fills_before, unlock);
    end
    while (!axi_commands[unlock].done) @(posedge clk_core);
    check_response(unlock, OKAY);
    unlock_answered(page, 1);

    // Misses of another page of the bank and of another bank while the lanes ask
    cycles(200);
    q = ask_read(3, same_bank, 5);
    cycles(290);
    r = ask_read(3, other_bank, 6);
    wait_accepted(r, 0);
    while (!(requests[q].done && requests[r].done) && cycle < requests[r].t_accept + ASK_FILL_CYCLES + MISS_MARGIN + 20)
      @(posedge clk_core);
    fills_asking = fill_count[page];
    asking = 0;
    drain();

    // Checks
    if (requests[first].status != ST_RETRY)
      fail($sformatf("read of page %h whose fill was out when PAGE_LOCK came answered %0d, not RETRY: %s", page,
                     requests[first].status, describe(requests[first])));
    joined = {joined, asked};
    judge_locked_page(page, joined, lock_from, axi_commands[unlock].t_request, axi_commands[unlock].t_response);
    if (fills_asking - fills_before != 1)
      fail($sformatf("%0d fills of page %h from the W transfer of PAGE_UNLOCK at %0d to %0d while lanes 1 and 2 asked, %s",
                     fills_asking - fills_before, page, axi_commands[unlock].t_request, cycle, "expected one"));
    judge_miss(q, "a miss of another page of the locked page's bank");
    judge_miss(r, "a miss of a page of another bank");
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
  endtask

  // Software writes the new record and posts PAGE_UNLOCK, and lane 0's reads wait for its response.
  task automatic unlock_at_once(logic [33:0] page, md_entry_t entry, int probe_reads, bit start_asking, ref longint joined[$],
                                output int fills_before, output int unlock);
    if (start_asking) asking = 1;
    if (probe_reads > 0) pause_until_response(0);
    for (int i = 0; i < probe_reads + keep_rolled; i++) joined.push_back(ask_read(0, page, 62 - i % 60));
    void'(write_record(page, entry));
    fills_before = fill_count[page];
    unlock = axi_post(1, REG_PAGE_UNLOCK, page[31:0]);
  endtask

  // A page V of bank 2 whose record is not valid is read, and a page W of bank 2 misses right after.
  // Lanes 1 and 2 then ask for V back to back. V's fill is answered FAULT, and a lane with no target
  // left must not keep the fill buffer in that replay, or W's fill is never loaded. With asking_first
  // sixteen reads of V (two on lane 0, one each on lanes 1 and 2, twelve on lane 3) take every entry
  // with 4 entries before lanes 1 and 2 ask, so that their answers are at the head of the replay, and W
  // misses on lane 0 once lane 0's reads of V are answered.
  task automatic invalid_page_asked(string name, bit asking_first);
    automatic logic [33:0] page = map_invalid(2);
    automatic logic [33:0] other = map_random(2, unused_set(2, int'(page[9:2])));
    automatic int wrong = 0;
    automatic string first_wrong = "";
    longint w;
    scenario(name);
    asked.delete();
    ask_traffic.delete();
    u_dram.read_latency_min = ASK_FILL_CYCLES;
    u_dram.read_latency_max = ASK_FILL_CYCLES;
    asked_page = page;
    if (asking_first) begin
      for (int i = 0; i < 16 + keep_rolled; i++) asked.push_back(ask_read(i < 2 ? 0 : (i < 4 ? i - 1 : 3), page, 1 + i));
      foreach (asked[i]) wait_accepted(asked[i], 0);
      asking = 1;
      wait_done(asked[1]);
      w = ask_read(0, other, 2);
      wait_accepted(w, 0);
    end else begin
      asked.push_back(ask_read(0, page, 1));
      wait_fill_issued(page);
      w = ask_read(3, other, 2);
      wait_accepted(w, 10);
      asking = 1;
    end
    while (!requests[w].done && cycle < requests[w].t_accept + ASK_FILL_CYCLES + MISS_MARGIN + 20) @(posedge clk_core);
    cycles(200);
    asking = 0;
    drain();
    foreach (asked[i]) begin
      automatic request_t r = requests[asked[i]];
      if (r.status == ST_FAULT || (r.status == ST_RETRY && bank_may_be_full(asked[i]))) continue;
      if (wrong == 0) first_wrong = $sformatf("status %0d for %s", r.status, describe(r));
      wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d reads of page %h, whose record is not valid, %s, first %s", wrong, asked.size(), page,
                     "answered other than FAULT and not RETRY for want of a miss entry", first_wrong));
    judge_miss(w, "a miss of another page of the bank of a page whose record is not valid");
    u_dram.read_latency_min = 20;
    u_dram.read_latency_max = 60;
  endtask

  task automatic run_unlock_asking();
    wait_axi_idle();
    service_on = 0;
    wait_axi_idle();
    unlock_with_lanes_asking("unlock_with_lanes_asking", 15, JOIN_ALL_LANES, 0, 0);
    unlock_with_lanes_asking("unlock_inside_replay", 33, JOIN_BUT_LANE_0, 4, 0);
    unlock_with_lanes_asking("unlock_after_cut_lock", 15, JOIN_BUT_LANE_0, 4, 1);
    unlock_with_lanes_asking("unlock_asking_first", 14, JOIN_ASKING_FIRST, 4, 0);
    unlock_with_lanes_asking("unlock_asking_first_cut_lock", 14, JOIN_ASKING_FIRST, 4, 1);
    invalid_page_asked("invalid_page_asked", 0);
    invalid_page_asked("invalid_page_asking_first", 1);
    service_on = 1;
    drain();
    check_records();
  endtask

  // ================================================================
  // RUN
  // ================================================================
  initial begin
    rst_core_n = 0;
    rst_axi_n = 0;
    rc_isolate = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $readmemh("tests/cases/layouts.hex", layouts);
    max_cycles = 400000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    scenario("power_up");
    cycles(12);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_axi_n = 1;
    core_released_at = cycle;
    restart_after_core_reset();

    case (test_name)
      "workload": run_workload();
      "hits": run_hits();
      "misses": run_misses();
      "writes": run_writes();
      "recompaction": run_recompaction();
      "isolate": run_isolate();
      "software": run_software();
      "resets": run_resets();
      "lost_refusals": run_lost_refusals();
      "lost_banks": run_lost_banks();
      "page_locks": begin
        run_page_locks();
        run_unlock_asking();
      end
      "reset_races": run_reset_races();
      "unlock_asking": run_unlock_asking();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
