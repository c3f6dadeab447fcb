--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=recompaction",
       "+test=isolate",
       "+test=software",
-      "+test=resets"
+      "+test=resets",
+      "+test=lost_refusals"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/ptu_tb.sv
+++ b/tb/ptu_tb.sv
@@ -279,6 +279,57 @@ module ptu_tb;
     while (service_busy || u_axi.busy || axi_queue.size() > 0) @(posedge clk_core);
   endtask
 
+  // INTERRUPT LINE
+  // irq is judged at clk_axi edges, where a neighbour on that clock samples it.
+  bit     irq_hold_low = 0;
+  bit     irq_hold_high = 0;
+  string  irq_hold_reason = "";
+  logic   irq_seen = 0;
+  longint irq_rose_at = -1;                     // core cycle of the last change seen
+  longint irq_fell_at = -1;
+
+  always @(posedge clk_axi) begin
+    if (irq_hold_low && irq !== 1'b0) begin
+      fail($sformatf("irq high %s", irq_hold_reason));
+      irq_hold_low = 0;
+    end
+    if (irq_hold_high && irq !== 1'b1) begin
+      fail($sformatf("irq low %s", irq_hold_reason));
+      irq_hold_high = 0;
+    end
+    if (irq !== irq_seen) begin
+      if (irq === 1'b1) irq_rose_at = cycle;
+      else irq_fell_at = cycle;
+      irq_seen = irq;
+    end
+  end
+
+  // The register changes before the write response, so irq must have followed three clk_axi
+  // cycles after it, and not before the W transfer.
+  task automatic check_irq_change(bit level, string what);
+    automatic axi_command_t command = axi_commands[last_ticket];
+    automatic longint limit = command.t_response + 2 * IRQ_AXI_CYCLES;
+    automatic longint changed;
+    while (cycle <= limit + 1) @(posedge clk_core);
+    changed = level ? irq_rose_at : irq_fell_at;
+    if (irq_seen !== level || changed < command.t_request || changed > limit)
+      fail($sformatf("irq did not %s %s: W at %0d, B at %0d, irq %0d since %0d", level ? "rise" : "fall", what,
+                     command.t_request, command.t_response, irq_seen, changed));
+  endtask
+
+  task automatic write_irq_status(logic [31:0] data, bit loss_in_cycle = 0);
+    reg_write(REG_IRQ_STATUS, data);
+    note_irq_status_write(data, loss_in_cycle);
+  endtask
+
+  task automatic check_refusal_lost_bit(string what);
+    logic [31:0] value;
+    reg_read(REG_IRQ_STATUS, value);
+    if ((value & ~IRQ_MASK) != 0) fail($sformatf("IRQ_STATUS reads %h %s", value, what));
+    if (value[IRQ_REFUSAL_LOST] !== irq_refusal_lost)
+      fail($sformatf("IRQ_STATUS[3] reads %0d %s, expected %0d", value[IRQ_REFUSAL_LOST], what, irq_refusal_lost));
+  endtask
+
   // BRING-UP AFTER A CORE RESET
   task automatic program_block(int frames = 6);
     logic [31:0] value;
@@ -1224,12 +1275,12 @@ module ptu_tb;
 
     scenario("registers");
     reg_read(REG_ID, value);
-    if (value !== 32'h5054_0001) fail($sformatf("ID reads %h", value));
+    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
     reg_read(16'h0100, value, SLVERR);
     reg_write(16'h0104, 32'h1, SLVERR);
-    reg_write(REG_IRQ_ENABLE, 32'h7);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
     reg_read(REG_IRQ_ENABLE, value);
-    if (value[2:0] !== 3'h7) fail($sformatf("IRQ_ENABLE reads %h", value));
+    if (value !== IRQ_MASK) fail($sformatf("IRQ_ENABLE reads %h after a write of all ones", value));
     reg_write(REG_IRQ_ENABLE, 32'h0);
     pages.delete();
     for (int i = 0; i < 8 + keep_rolled; i++) pages.push_back(map_random(i % 4));
@@ -1893,7 +1944,7 @@ module ptu_tb;
     end
     service_on = 1;
     reg_read(REG_ID, value);
-    if (value !== 32'h5054_0001) fail("first AXI read after an AXI reset");
+    if (value !== ID_VALUE) fail($sformatf("first AXI read after an AXI reset reads ID %h", value));
     reg_read(REG_MDT_LO, value);
     if (value !== {MDT_ADDR[31:5], 5'd0}) fail("MDT_BASE_LO lost in an AXI reset alone");
     drain();
@@ -1941,6 +1992,224 @@ module ptu_tb;
     check_records();
   endtask
 
+  // ================================================================
+  // LOST REFUSALS
+  // ================================================================
+  // Every outgrowing write of such a page is refused, since its overflow region has no room.
+  function automatic logic [33:0] map_refusing(int bank);
+    return map_new(bank, 1, 0, '0);
+  endfunction
+
+  // Ten refusals in a row at one bank, while each other bank takes three, keep the round robin
+  // away from the crowded bank for three cycles in four, so its intake overflows. The other banks
+  // never hold more than three, so every loss counted is the crowded bank's.
+  task automatic lose_refusal_at(int bank);
+    logic [33:0] crowded[$];
+    logic [33:0] others[$];
+    longint serials[$];
+    logic [31:0] value;
+    for (int i = 0; i < 10 + keep_rolled; i++) crowded.push_back(map_refusing(bank));
+    for (int i = 0; i < 9 + keep_rolled; i++) others.push_back(map_refusing((bank + 1 + i / 3) % 4));
+    warm(crowded);
+    warm(others);
+    reg_write(REG_REFUSALS_LOST, 32'h0);
+    foreach (crowded[i]) serials.push_back(make_request(0, crowded[i], i, OP_WRITE, 40));
+    foreach (others[i]) serials.push_back(make_request(1 + i / 3, others[i], i, OP_WRITE, 40));
+    foreach (serials[i]) begin
+      wait_done(serials[i]);
+      if (requests[serials[i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
+    end
+    cycles(50);
+    reg_read(REG_REFUSALS_LOST, value);
+    if (value == 0) fail($sformatf("no refusal lost after ten in a row at bank %0d", bank));
+    else note_refusal_lost();
+  endtask
+
+  // One refusal with the rail off and the retry log full.
+  task automatic refuse_into_full_log();
+    automatic logic [33:0] page = map_refusing(int'($urandom % 4));
+    longint serial;
+    warm('{page});
+    serial = make_request(int'($urandom % 4), page, 20, OP_WRITE, 40);
+    wait_done(serial);
+    if (requests[serial].status != ST_RETRY) fail("refused write with the rail off not RETRY");
+    cycles(50);
+    note_refusal_lost();
+  endtask
+
+  task automatic run_lost_refusals();
+    logic [31:0] value;
+    logic [33:0] pages[$];
+
+    scenario("refusal_bits_at_reset");
+    reg_read(REG_ID, value);
+    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
+    check_refusal_lost_bit("after power-up");
+    reg_read(REG_IRQ_ENABLE, value);
+    if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after power-up", value));
+    for (int i = 0; i < 16 + keep_rolled; i++) pages.push_back(map_random(i % 4));
+    warm(pages);
+
+    // After each loss the bit must outlast the condition and a clear of bits 0 to 2.
+    scenario("lost_refusal_each_bank");
+    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
+      wait_engine_idle();
+      drain_log();
+      write_irq_status(32'h8);
+      check_refusal_lost_bit($sformatf("before the refusals at bank %0d", bank));
+      lose_refusal_at(bank);
+      check_refusal_lost_bit($sformatf("after a lost refusal at bank %0d", bank));
+      cycles(500);
+      check_refusal_lost_bit("500 cycles after the loss");
+      write_irq_status(32'h7);
+      check_refusal_lost_bit("after a write of 1 to bits 0 to 2");
+      write_irq_status(32'h8);
+      check_refusal_lost_bit("after a write of 1 to bit 3");
+    end
+
+    // Sixteen refusals with the rail off fill the log. The seventeenth push finds it full.
+    scenario("log_full_push");
+    begin
+      logic [33:0] refused[$];
+      longint serials[$];
+      wait_engine_idle();
+      service_on = 0;
+      wait_axi_idle();
+      drain_log();
+      for (int i = 0; i < 17 + keep_rolled; i++) refused.push_back(map_refusing(i % 4));
+      warm(refused);
+      @(negedge clk_core);
+      rc_isolate = 1;
+      cycles(40);
+      write_irq_status(32'h8);
+      reg_write(REG_REFUSALS_LOST, 32'h0);
+      for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(i % 4, refused[i], 20, OP_WRITE, 40, 4));
+      foreach (serials[i]) wait_done(serials[i]);
+      cycles(50);
+      reg_read(REG_LOG_COUNT, value);
+      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 16 refusals with the rail off", value[4:0]));
+      check_refusal_lost_bit("with sixteen log entries and no loss");
+      serials.delete();
+      serials.push_back(make_request(1, refused[16], 20, OP_WRITE, 40));
+      wait_done(serials[0]);
+      if (requests[serials[0]].status != ST_RETRY) fail("refused write with the rail off not RETRY");
+      cycles(50);
+      reg_read(REG_LOG_COUNT, value);
+      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 17 refusals with the rail off", value[4:0]));
+      reg_read(REG_REFUSALS_LOST, value);
+      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d after refusals four cycles apart", value));
+      note_refusal_lost();
+      check_refusal_lost_bit("after a push into the full log");
+    end
+
+    // Each lane refuses one page of its own bank in every cycle, with the rail off and the log full.
+    // Every bank's intake then holds a refusal in every cycle, one is passed on to the log in every
+    // cycle a few cycles after the first, and every one of those pushes is a loss. The register file
+    // applies the clearing write between its W transfer and its B transfer, and the departures below
+    // show refusals in every cycle from 40 before the one to 40 after the other, so a loss lands in
+    // the cycle of the write. IRQ_STATUS[3] must never fall, so irq stays high throughout.
+    scenario("loss_at_clear");
+    begin
+      logic [33:0] stream[4];
+      longint serials[4][$];
+      bit departed[4][longint];
+      longint from;
+      longint to;
+      for (int lane = 0; lane < 4 + keep_rolled; lane++) stream[lane] = map_refusing(lane);
+      warm('{stream[0], stream[1], stream[2], stream[3]});
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      check_irq_change(1, "with IRQ_STATUS[3] set and enabled");
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        for (int i = 0; i < 240 + keep_rolled; i++) serials[lane].push_back(make_request(lane, stream[lane], i % 64, OP_WRITE, 40));
+      wait_done(serials[0][60]);
+      irq_hold_reason = "while a refusal is lost in every cycle";
+      irq_hold_high = 1;
+      write_irq_status(32'h8, 1);
+      from = axi_commands[last_ticket].t_request - 40;
+      to = axi_commands[last_ticket].t_response + 40;
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        foreach (serials[lane][i]) begin
+          wait_done(serials[lane][i]);
+          departed[lane][requests[serials[lane][i]].t_depart] = 1;
+          if (requests[serials[lane][i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
+        end
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        for (longint at = from; at <= to; at++)
+          if (!departed[lane].exists(at)) begin
+            fail($sformatf("lane %0d refused nothing in cycle %0d, inside the clearing write's span %0d to %0d", lane, at,
+                           from, to));
+            break;
+          end
+      cycles(100);
+      irq_hold_high = 0;
+      check_refusal_lost_bit("after a clearing write in a cycle with a loss");
+    end
+
+    // Writes of IRQ_STATUS and FREE_FRAME with bit 3 set must leave IRQ_ENABLE[3] clear, and a loss
+    // while bit 3 is masked is still recorded.
+    scenario("masked_refusal_irq");
+    begin
+      logic [30:0] frame;
+      logic [31:0] count;
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      check_irq_change(0, "after IRQ_ENABLE[3] was cleared");
+      irq_hold_reason = "with IRQ_ENABLE clear";
+      irq_hold_low = 1;
+      write_irq_status(32'h8);
+      check_refusal_lost_bit("after the clearing write");
+      reg_read(REG_FREE_COUNT, count);
+      frame = new_frame_with(31'h8);
+      if (count[3:0] < 8) begin
+        frames_given.push_back(frame);
+        reg_write(REG_FREE_FRAME, {1'b0, frame});
+      end else begin
+        reg_write(REG_FREE_FRAME, {1'b0, frame}, SLVERR);
+      end
+      reg_read(REG_IRQ_ENABLE, value);
+      if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after writes of IRQ_STATUS and FREE_FRAME", value));
+      refuse_into_full_log();
+      check_refusal_lost_bit("after a loss with bit 3 masked");
+      cycles(40);
+      irq_hold_low = 0;
+    end
+
+    scenario("refusal_irq_enable");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    check_irq_change(1, "after IRQ_ENABLE[3] was set with IRQ_STATUS[3] set");
+    write_irq_status(32'h8);
+    check_irq_change(0, "after IRQ_STATUS[3] was cleared");
+    irq_hold_reason = "after IRQ_STATUS[3] was cleared with no loss";
+    irq_hold_low = 1;
+    check_refusal_lost_bit("after the clearing write");
+    cycles(100);
+    irq_hold_low = 0;
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    rc_isolate = 0;
+    service_on = 1;
+    cycles(200);
+    drain_log();
+    wait_engine_idle();
+
+    // A core reset alone, in traffic, clears both new bits and so takes irq down.
+    scenario("core_reset_refusal_irq");
+    lose_refusal_at(int'($urandom % 4));
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    check_refusal_lost_bit("before the core reset");
+    cycles(8);
+    if (!irq_seen) fail("irq low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
+    traffic_burst(pages, 80);
+    cycles(100 + int'($urandom % 100));
+    apply_reset(8, 0);
+    restart_after_core_reset();
+    check_refusal_lost_bit("after a core reset alone");
+    reg_read(REG_IRQ_ENABLE, value);
+    if (value != 0) fail($sformatf("IRQ_ENABLE reads %h after a core reset alone", value));
+    if (irq_seen) fail("irq high after a core reset alone");
+    traffic_burst(pages, 40);
+    drain();
+    check_records();
+  endtask
+
   // ================================================================
   // RUN
   // ================================================================
@@ -1979,6 +2248,7 @@ module ptu_tb;
       "isolate": run_isolate();
       "software": run_software();
       "resets": run_resets();
+      "lost_refusals": run_lost_refusals();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ptu_tb_pkg.sv
+++ b/tb/ptu_tb_pkg.sv
@@ -124,6 +124,13 @@ package ptu_tb_pkg;
   int read_floor[longint];
   int line_writes_open[logic [39:0]];
 
+  // REGISTERS
+  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
+  localparam logic [31:0] IRQ_MASK = 32'h0000_000F;  // IRQ_STATUS and IRQ_ENABLE bits
+  localparam int          IRQ_REFUSAL_LOST = 3;
+  localparam int          IRQ_AXI_CYCLES = 3;         // irq follows a register change within this
+  bit                     irq_refusal_lost = 0;       // IRQ_STATUS[3] as far as the bench knows it
+
   // AXI4-LITE COMMANDS, SERVED ONE AT A TIME BY THE MASTER
   typedef struct {
     bit          write;
@@ -569,6 +576,29 @@ package ptu_tb_pkg;
       return axi_tickets;
     endfunction
 
+    // INTERRUPT STATUS
+    // Bits 0 to 2 follow their conditions, so a write of 1 clears one only once its condition has
+    // gone. Bit 3 is set in the cycle after a lost refusal and held until a write of 1, and a loss
+    // in the cycle of that write keeps it set.
+    static function automatic logic [3:0] irq_status_next(logic [3:0] status, logic [2:0] conditions, bit refusal_lost,
+                                                        logic [3:0] cleared);
+      logic [3:0] next;
+      next[2:0] = (status[2:0] & ~cleared[2:0]) | conditions;
+      next[IRQ_REFUSAL_LOST] = (status[IRQ_REFUSAL_LOST] & ~cleared[IRQ_REFUSAL_LOST]) | refusal_lost;
+      return next;
+    endfunction
+
+    static function automatic void note_refusal_lost();
+      logic [3:0] next = irq_status_next({irq_refusal_lost, 3'b000}, 3'b000, 1, 4'b0000);
+      irq_refusal_lost = next[IRQ_REFUSAL_LOST];
+    endfunction
+
+    // loss_in_cycle: a refusal is lost in the cycle in which the write is applied
+    static function automatic void note_irq_status_write(logic [31:0] data, bit loss_in_cycle);
+      logic [3:0] next = irq_status_next({irq_refusal_lost, 3'b000}, 3'b000, loss_in_cycle, data[3:0]);
+      irq_refusal_lost = next[IRQ_REFUSAL_LOST];
+    endfunction
+
     // FRAMES AND PAGES
     // Frame f lies at an odd multiple of f in the upper half of DRAM, so that every address bit
     // of the translations moves.
@@ -589,6 +619,22 @@ package ptu_tb_pkg;
       return base;
     endfunction
 
+    // A frame whose base has every one of the given bits set. Fresh frames passed over stay unused.
+    static function automatic logic [30:0] new_frame_with(logic [30:0] bits);
+      logic [30:0] base;
+      foreach (frames_free[i])
+        if ((frames_free[i] & bits) == bits) begin
+          base = frames_free[i];
+          frames_free.delete(i);
+          released_at.delete(base);
+          return base;
+        end
+      while ((frame_base(frame_count) & bits) != bits) frame_count++;
+      base = frame_base(frame_count);
+      frame_count++;
+      return base;
+    endfunction
+
     static function automatic logic [33:0] fresh_page(int bank, int set = -1, int tag = -1);
       logic [33:0] page;
       do begin
@@ -710,6 +756,7 @@ package ptu_tb_pkg;
       release_expected.delete();
       release_after.delete();
       job_known = 0;
+      irq_refusal_lost = 0;
     endfunction
   endclass
 
@@ -882,10 +929,27 @@ package ptu_tb_pkg;
     return ptu_tb_model::axi_post(write, addr, data);
   endfunction
 
+  function automatic logic [3:0] irq_status_next(logic [3:0] status, logic [2:0] conditions, bit refusal_lost,
+                                               logic [3:0] cleared);
+    return ptu_tb_model::irq_status_next(status, conditions, refusal_lost, cleared);
+  endfunction
+
+  function automatic void note_refusal_lost();
+    ptu_tb_model::note_refusal_lost();
+  endfunction
+
+  function automatic void note_irq_status_write(logic [31:0] data, bit loss_in_cycle);
+    ptu_tb_model::note_irq_status_write(data, loss_in_cycle);
+  endfunction
+
   function automatic logic [30:0] new_frame();
     return ptu_tb_model::new_frame();
   endfunction
 
+  function automatic logic [30:0] new_frame_with(logic [30:0] bits);
+    return ptu_tb_model::new_frame_with(bits);
+  endfunction
+
   function automatic logic [33:0] fresh_page(int bank, int set = -1, int tag = -1);
     return ptu_tb_model::fresh_page(bank, set, tag);
   endfunction
