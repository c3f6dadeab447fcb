--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=isolate",
       "+test=software",
       "+test=resets",
-      "+test=lost_refusals"
+      "+test=lost_refusals",
+      "+test=lost_banks"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/ptu_tb.sv
+++ b/tb/ptu_tb.sv
@@ -182,6 +182,7 @@
   localparam logic [15:0] REG_IRQ_STATUS = 16'h050;
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h054;
   localparam logic [15:0] REG_REFUSALS_LOST = 16'h058;
+  localparam logic [15:0] REG_LOST_BANKS = 16'h05C;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -253,8 +254,8 @@
   // REGISTER ACCESS
   int last_ticket = 0;
 
-  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY);
-    automatic int ticket = axi_post(1, addr, data);
+  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY, logic [3:0] strobe = 4'hF);
+    automatic int ticket = axi_post(1, addr, data, strobe);
     last_ticket = ticket;
     while (!axi_commands[ticket].done) @(posedge clk_core);
     check_response(ticket, expect_resp);
@@ -2211,6 +2212,410 @@
   endtask
 
   // ================================================================
+  // LOST BANKS
+  // ================================================================
+  task automatic write_lost_banks(logic [31:0] data, logic [3:0] strobe = 4'hF);
+    reg_write(REG_LOST_BANKS, data, OKAY, strobe);
+    note_lost_banks_write(data, strobe);
+  endtask
+
+  task automatic check_lost_banks(string what);
+    logic [31:0] value;
+    reg_read(REG_LOST_BANKS, value);
+    if (value !== {27'd0, lost_banks})
+      fail($sformatf("LOST_BANKS reads %h %s, expected %h", value, what, {27'd0, lost_banks}));
+  endtask
+
+  // What a read may show while banks lose refusals and the full log loses pushes. A bank whose entry
+  // was passed on in the cycle before has room and loses nothing, so a clear in that cycle leaves its
+  // bit at 0 for a cycle. The log loses a push in every cycle, so bit 4 never reads 0.
+  function automatic string stream_value_fault(logic [31:0] value);
+    if ((value & ~LOST_BANKS_MASK) != 0) return "bits [31:5] set";
+    if (!value[LOST_LOG_BIT]) return "bit 4 clear";
+    if ($countones(value[3:0]) < 3) return "more than one bank bit clear";
+    return "";
+  endfunction
+
+  // Traffic with no outgrowing write, so that nothing is refused and nothing lost
+  task automatic fitting_traffic(logic [33:0] pages[$], int per_lane);
+    for (int lane = 0; lane < 4 + keep_rolled; lane++)
+      for (int i = 0; i < per_lane + keep_rolled; i++)
+        random_request(lane, pages[$urandom % pages.size()], 30, 0, int'($urandom % 3));
+  endtask
+
+  // The refusals of lose_refusal_at, sent without waiting for their translations
+  task automatic crowd_bank(int bank, output longint serials[$]);
+    logic [33:0] crowded[$];
+    logic [33:0] others[$];
+    for (int i = 0; i < 10 + keep_rolled; i++) crowded.push_back(map_refusing(bank));
+    for (int i = 0; i < 9 + keep_rolled; i++) others.push_back(map_refusing((bank + 1 + i / 3) % 4));
+    warm(crowded);
+    warm(others);
+    reg_write(REG_REFUSALS_LOST, 32'h0);
+    foreach (crowded[i]) serials.push_back(make_request(0, crowded[i], i, OP_WRITE, 40));
+    foreach (others[i]) serials.push_back(make_request(1 + i / 3, others[i], i, OP_WRITE, 40));
+  endtask
+
+  task automatic run_lost_banks();
+    logic [31:0] value;
+    logic [31:0] count;
+    logic [33:0] pages[$];
+    longint serials[$];
+    int ticket;
+
+    scenario("lost_banks_at_reset");
+    reg_read(REG_ID, value);
+    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
+    check_lost_banks("after power-up");
+    reg_read(REG_LOST_BANKS | 16'h3, value);
+    if (value != 0) fail($sformatf("LOST_BANKS at address %h reads %h after power-up", REG_LOST_BANKS | 16'h3, value));
+    write_lost_banks(32'hFFFF_FFFF);
+    check_lost_banks("after a write of all ones with nothing lost");
+    reg_read(REG_LOST_BANKS + 16'h4, value, SLVERR);
+    reg_write(REG_LOST_BANKS + 16'h4, 32'hFFFF_FFFF, SLVERR);
+    reg_read(REG_LOST_BANKS | 16'h100, value, SLVERR);
+    reg_write(REG_LOST_BANKS | 16'h100, 32'hFFFF_FFFF, SLVERR);
+    for (int i = 0; i < 16 + keep_rolled; i++) pages.push_back(map_random(i % 4));
+    warm(pages);
+
+    // Even banks clear IRQ_STATUS[3] first and odd banks LOST_BANKS first, the latter with irq
+    // enabled, so that each register is cleared while the other one holds its bit.
+    scenario("lost_bank_each_bank");
+    for (int bank = 0; bank < 4 + keep_rolled; bank++) begin
+      wait_engine_idle();
+      drain_log();
+      write_irq_status(32'h8);
+      check_lost_banks($sformatf("before the refusals at bank %0d", bank));
+      lose_refusal_at(bank);
+      note_lost(5'(1 << bank));
+      check_lost_banks($sformatf("after a lost refusal at bank %0d", bank));
+      check_refusal_lost_bit($sformatf("after a lost refusal at bank %0d", bank));
+      cycles(300);
+      check_lost_banks("300 cycles after the loss");
+      reg_read(REG_REFUSALS_LOST, count);
+      write_lost_banks(32'h0);
+      check_lost_banks("after a write of 0");
+      write_lost_banks(32'hFFFF_FFFF, 4'hE);
+      check_lost_banks("after a write of all ones with wstrb[0] low");
+      write_lost_banks(~(32'h1 << bank));
+      check_lost_banks("after a write of 1 to every other bit");
+      reg_read(REG_REFUSALS_LOST, value);
+      if (value != count) fail($sformatf("REFUSALS_LOST reads %0d after writes to LOST_BANKS, %0d before", value, count));
+      reg_write(REG_REFUSALS_LOST, 32'h0);
+      check_lost_banks("after REFUSALS_LOST was cleared");
+      if (bank % 2 == 0) begin
+        write_irq_status(32'hF);
+        check_refusal_lost_bit("after a write of 0xF to IRQ_STATUS");
+        check_lost_banks("after a write of 0xF to IRQ_STATUS");
+        write_lost_banks(32'hFFFF_FF00 | (32'h1 << bank), 4'h1);
+        check_lost_banks("after a write of its bit with wstrb 0001");
+      end else begin
+        reg_write(REG_IRQ_ENABLE, 32'h8);
+        check_irq_change(1, "with IRQ_STATUS[3] set and enabled");
+        irq_hold_reason = "after a write to LOST_BANKS";
+        irq_hold_high = 1;
+        write_lost_banks(32'h1 << bank, 4'h1);
+        check_lost_banks("after a write of its bit with wstrb 0001");
+        check_refusal_lost_bit("after LOST_BANKS was cleared");
+        cycles(8);
+        irq_hold_high = 0;
+        write_irq_status(32'h8);
+        check_irq_change(0, "after IRQ_STATUS[3] was cleared");
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+      end
+    end
+
+    // Reads back to back while one bank loses refusals. A read shows the bits of the cycle it is
+    // carried out in, so REFUSALS_LOST above 0 means that every later read shows the bank's bit.
+    scenario("read_during_loss");
+    begin
+      automatic int bank = int'($urandom % 4);
+      bit counted = 0;
+      bit seen = 0;
+      bit open_requests = 1;
+      wait_engine_idle();
+      drain_log();
+      write_irq_status(32'h8);
+      crowd_bank(bank, serials);
+      for (int i = 0; i < 40 + keep_rolled && (open_requests || !seen); i++) begin
+        reg_read(REG_REFUSALS_LOST, count);
+        reg_read(REG_LOST_BANKS, value);
+        if ((value & ~LOST_BANKS_MASK) != 0 || (value[4:0] & ~(5'd1 << bank)) != 0)
+          fail($sformatf("LOST_BANKS reads %h while only bank %0d loses refusals", value, bank));
+        if (seen && !value[bank]) fail($sformatf("LOST_BANKS[%0d] fell with no clearing write", bank));
+        counted = counted || count != 0;
+        if (counted && !value[bank]) fail($sformatf("LOST_BANKS reads %h after REFUSALS_LOST counted a loss", value));
+        seen = seen || value[bank];
+        open_requests = 0;
+        foreach (serials[s]) if (!requests[serials[s]].done) open_requests = 1;
+      end
+      foreach (serials[s]) wait_done(serials[s]);
+      cycles(50);
+      reg_read(REG_REFUSALS_LOST, count);
+      if (count == 0) fail($sformatf("no refusal lost after ten in a row at bank %0d", bank));
+      note_lost(5'(1 << bank));
+      note_refusal_lost();
+      check_lost_banks("after the reads during a loss");
+      check_lost_banks("in a second read");
+      write_lost_banks(32'h1F);
+      check_lost_banks("after a write of 0x1F");
+    end
+
+    // Sixteen refusals with the rail off fill the log, and the seventeenth push finds it full.
+    scenario("lost_banks_log_full");
+    begin
+      logic [33:0] refused[$];
+      wait_engine_idle();
+      service_on = 0;
+      wait_axi_idle();
+      drain_log();
+      for (int i = 0; i < 17 + keep_rolled; i++) refused.push_back(map_refusing(i % 4));
+      warm(refused);
+      @(negedge clk_core);
+      rc_isolate = 1;
+      cycles(40);
+      reg_write(REG_REFUSALS_LOST, 32'h0);
+      serials.delete();
+      for (int i = 0; i < 16 + keep_rolled; i++) serials.push_back(make_request(i % 4, refused[i], 20, OP_WRITE, 40, 4));
+      foreach (serials[i]) wait_done(serials[i]);
+      cycles(50);
+      reg_read(REG_LOG_COUNT, value);
+      if (value[4:0] != 5'd16) fail($sformatf("LOG_COUNT reads %0d after 16 refusals with the rail off", value[4:0]));
+      check_lost_banks("with sixteen log entries and no loss");
+      serials.delete();
+      serials.push_back(make_request(2, refused[16], 20, OP_WRITE, 40));
+      wait_done(serials[0]);
+      if (requests[serials[0]].status != ST_RETRY) fail("refused write with the rail off not RETRY");
+      cycles(50);
+      reg_read(REG_REFUSALS_LOST, value);
+      if (value != 0) fail($sformatf("REFUSALS_LOST reads %0d after refusals four cycles apart", value));
+      note_lost(5'h10);
+      note_refusal_lost();
+      check_lost_banks("after a push into the full log");
+      write_lost_banks(32'h10, 4'h1);
+      check_lost_banks("after a write of 0x10");
+    end
+
+    // Each lane refuses a new page of its own bank in every cycle, with the rail off and the log
+    // full. Each intake passes one entry on in every cycle, into the full log, and every other bank
+    // is full, so most cycles hold losses at three banks and a push into the full log. Clearing
+    // writes of all five bits go on meanwhile, each with a read of LOST_BANKS that starts 0 to 7
+    // clk_axi cycles after it. Bit 4 must never read 0.
+    scenario("lost_banks_at_clear");
+    begin
+      logic [33:0] stream[4][$];
+      logic [33:0] all[$];
+      longint lanes[4][$];
+      bit departed[4][longint];
+      longint from;
+      longint to;
+      longint held_from;
+      longint held_to;
+      logic [33:0] lock_page;
+      automatic int read_after = 11;
+      // One page a set, so that no page of the stream evicts another
+      for (int bank = 0; bank < 4 + keep_rolled; bank++)
+        for (int i = 0; i < 32 + keep_rolled; i++) begin
+          stream[bank].push_back(map_new(bank, 1, 0, '0, 8 * i + 3));
+          all.push_back(stream[bank][i]);
+        end
+      warm(all);
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        for (int i = 0; i < 400 + keep_rolled; i++)
+          lanes[lane].push_back(make_request(lane, stream[lane][i % 32], i % 64, OP_WRITE, 40));
+      wait_done(lanes[0][60]);
+      reg_read(REG_LOST_BANKS, value);
+      if (value !== LOST_BANKS_MASK) fail($sformatf("LOST_BANKS reads %h with every bank losing refusals", value));
+      from = cycle;
+      for (int offset = 0; offset < 8 + keep_rolled; offset++) begin
+        ticket = axi_post(1, REG_LOST_BANKS, 32'h1F, 4'hF, offset, REG_LOST_BANKS);
+        while (!axi_commands[ticket].done) @(posedge clk_core);
+        check_response(ticket, OKAY);
+        if (axi_commands[ticket].read_resp !== OKAY)
+          fail($sformatf("read of LOST_BANKS during a clearing write answered %0d", axi_commands[ticket].read_resp));
+        else if (stream_value_fault(axi_commands[ticket].read_data) != "")
+          fail($sformatf("LOST_BANKS reads %h (%s) %0d clk_axi cycles after a clearing write, while every cycle has a loss",
+                         axi_commands[ticket].read_data, stream_value_fault(axi_commands[ticket].read_data), offset));
+      end
+      to = cycle;
+
+      // The register file applies a write in a fixed phase of clk_axi, and carries out reads in the
+      // same phase, so the cycle after a clear is never read. A write that waits for a PAGE_LOCK,
+      // whose response an AXI reset dropped, is applied once the lock has drained instead. Lane 3's
+      // port holds the drain, and its release 0 to 15 cycles after the write starts moves the clear
+      // through both phases, so that the write's own read meets the cycle after it. The locked page
+      // lies in bank 3, whose lane stops anyway, since its unlock takes a cycle of the bank.
+      scenario("lost_banks_held_clear");
+      lock_page = map_random(3);
+      held_from = cycle;
+      for (int delay = 0; delay < 16 + keep_rolled; delay++) begin
+        for (int lane = 0; lane < 4 + keep_rolled; lane++)
+          while (send_queue[lane].size() < 200) begin
+            automatic int i = lanes[lane].size();
+            lanes[lane].push_back(make_request(lane, stream[lane][i % 32], i % 64, OP_WRITE, 40));
+          end
+        tr_hold[3] = 1;
+        reg_write(REG_PAGE_HI, {30'd0, lock_page[33:32]});
+        ticket = axi_post(1, REG_PAGE_LOCK, lock_page[31:0]);
+        while (axi_commands[ticket].t_request == 0) @(posedge clk_core);
+        cycles(6);
+        apply_reset(0, 3);
+        while (!axi_commands[ticket].done) @(posedge clk_core);
+        ticket = axi_post(1, REG_LOST_BANKS, 32'h10, 4'h1, read_after, REG_LOST_BANKS);
+        while (!u_axi.busy) @(posedge clk_core);
+        cycles(delay);
+        tr_hold[3] = 0;
+        while (!axi_commands[ticket].done) @(posedge clk_core);
+        note($sformatf("held clear, release %0d cycles after the write starts: B at %0d, read at %0d, %h", delay,
+                       axi_commands[ticket].t_response, axi_commands[ticket].t_read, axi_commands[ticket].read_data));
+        check_response(ticket, OKAY);
+        if (axi_commands[ticket].read_resp !== OKAY || axi_commands[ticket].read_data !== LOST_BANKS_MASK)
+          fail($sformatf("LOST_BANKS reads %h, response %0d, during a write of 0x10 held by a lock until %0d cycles after %s",
+                         axi_commands[ticket].read_data, axi_commands[ticket].read_resp, delay,
+                         "it started, while every cycle has a loss"));
+        reg_write(REG_PAGE_UNLOCK, lock_page[31:0]);
+      end
+      held_to = cycle;
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        foreach (lanes[lane][i]) begin
+          wait_done(lanes[lane][i]);
+          departed[lane][requests[lanes[lane][i]].t_depart] = 1;
+          if (requests[lanes[lane][i]].status != ST_RETRY) fail("outgrowing write past the overflow rules not refused");
+        end
+      for (int lane = 0; lane < 4 + keep_rolled; lane++)
+        for (longint at = from - 20; at <= to; at++)
+          if (!departed[lane].exists(at)) begin
+            fail($sformatf("lane %0d refused nothing in cycle %0d, inside the clearing writes' span %0d to %0d", lane, at,
+                           from, to));
+            break;
+          end
+      for (longint at = held_from; at <= held_to; at++)
+        if (int'(departed[0].exists(at)) + int'(departed[1].exists(at)) + int'(departed[2].exists(at)) < 2) begin
+          fail($sformatf("fewer than two of lanes 0 to 2 refused a write in cycle %0d, inside the held writes' span %0d to %0d",
+                         at, held_from, held_to));
+          break;
+        end
+      cycles(50);
+      note_lost(5'h1F);
+      note_refusal_lost();
+      check_lost_banks("after the stream of losses");
+      write_lost_banks(32'h1F, 4'h1);
+      check_lost_banks("after the stream and a write of 0x1F");
+      rc_isolate = 0;
+      service_on = 1;
+      cycles(200);
+      drain_log();
+      wait_engine_idle();
+    end
+
+    // A LOST_BANKS access from 0 to 5 clk_axi cycles into its transfer when rst_core_n falls, in
+    // traffic. A read answered SLVERR returns 0; one answered OKAY returns the bits or, carried out
+    // after the reset, 0. Every bit reads 0 after the reset.
+    scenario("core_reset_lost_banks");
+    for (int offset = 0; offset < 6 + keep_rolled; offset++) begin
+      automatic int bank = offset % 4;
+      automatic logic [4:0] held_bits;
+      drain_log();
+      lose_refusal_at(bank);
+      note_lost(5'(1 << bank));
+      check_lost_banks("before the core reset");
+      held_bits = lost_banks;
+      fitting_traffic(pages, 40);
+      cycles(int'($urandom % 40));
+      service_on = 0;
+      wait_axi_idle();
+      ticket = (offset % 2 == 0) ? axi_post(0, REG_LOST_BANKS, 0) : axi_post(1, REG_LOST_BANKS, 32'h1F);
+      while (!u_axi.busy) @(posedge clk_core);
+      repeat (offset) @(posedge clk_axi);
+      apply_reset(8, 0);
+      while (!axi_commands[ticket].done) @(posedge clk_core);
+      if (axi_commands[ticket].resp != OKAY && axi_commands[ticket].resp != SLVERR)
+        fail($sformatf("LOST_BANKS access cut by a core reset answered %0d", axi_commands[ticket].resp));
+      if (!axi_commands[ticket].write) begin
+        value = axi_commands[ticket].data;
+        if (axi_commands[ticket].resp == SLVERR && value != 0)
+          fail($sformatf("LOST_BANKS read answered SLVERR in a core reset returns %h", value));
+        if (value != 0 && value != {27'd0, held_bits})
+          fail($sformatf("LOST_BANKS read in a core reset returns %h, expected %h or 0", value, {27'd0, held_bits}));
+      end
+      restart_after_core_reset();
+      check_lost_banks("after a core reset alone");
+      fitting_traffic(pages, 20);
+      drain();
+    end
+
+    // An access presented while the core is in reset is taken in the first cycle of AWREADY or ARREADY.
+    scenario("first_access_after_core_reset");
+    for (int write = 0; write < 2 + keep_rolled; write++) begin
+      automatic int bank = int'($urandom % 4);
+      drain_log();
+      lose_refusal_at(bank);
+      note_lost(5'(1 << bank));
+      check_lost_banks("before the core reset");
+      fitting_traffic(pages, 40);
+      cycles(int'($urandom % 40));
+      apply_reset(8, 0);
+      ticket = write ? axi_post(1, REG_LOST_BANKS, 32'hFFFF_FFFF) : axi_post(0, REG_LOST_BANKS, 0);
+      restart_after_core_reset();
+      if (axi_commands[ticket].resp !== OKAY)
+        fail($sformatf("first LOST_BANKS %s after a core reset answered %0d", write ? "write" : "read",
+                       axi_commands[ticket].resp));
+      if (!write && axi_commands[ticket].data !== 0)
+        fail($sformatf("first LOST_BANKS read after a core reset returns %h", axi_commands[ticket].data));
+      check_lost_banks("after a core reset alone");
+      drain();
+    end
+
+    // An AXI reset alone, in traffic, first with a read of LOST_BANKS in flight and then with
+    // clearing writes in flight. The register file keeps the bits, and a read presented when the
+    // pin rises is taken in the first cycle of ARREADY.
+    scenario("axi_reset_lost_banks");
+    begin
+      automatic int bank = int'($urandom % 4);
+      drain_log();
+      lose_refusal_at(bank);
+      note_lost(5'(1 << bank));
+      fitting_traffic(pages, 150);
+      cycles(50);
+      service_on = 0;
+      wait_axi_idle();
+      ticket = axi_post(0, REG_LOST_BANKS, 0);
+      while (!u_axi.busy) @(posedge clk_core);
+      apply_reset(0, 3);
+      while (!axi_commands[ticket].done) @(posedge clk_core);
+      ticket = axi_post(0, REG_LOST_BANKS, 0);
+      while (!axi_commands[ticket].done) @(posedge clk_core);
+      if (axi_commands[ticket].resp !== OKAY || axi_commands[ticket].data !== {27'd0, lost_banks})
+        fail($sformatf("first LOST_BANKS read after an AXI reset alone returns %h, response %0d, expected %h",
+                       axi_commands[ticket].data, axi_commands[ticket].resp, {27'd0, lost_banks}));
+      for (int offset = 0; offset < 4 + keep_rolled; offset++) begin
+        automatic logic [4:0] held_bits;
+        if (lost_banks == 0) begin
+          drain_log();
+          lose_refusal_at(bank);
+          note_lost(5'(1 << bank));
+        end
+        held_bits = lost_banks;
+        fitting_traffic(pages, 40);
+        cycles(20);
+        ticket = axi_post(1, REG_LOST_BANKS, 32'h1 << bank);
+        while (!u_axi.busy) @(posedge clk_core);
+        repeat (offset) @(posedge clk_axi);
+        apply_reset(0, 3);
+        while (!axi_commands[ticket].done) @(posedge clk_core);
+        reg_read(REG_LOST_BANKS, value);
+        if (value != {27'd0, held_bits} && value != {27'd0, held_bits & ~(5'd1 << bank)})
+          fail($sformatf("LOST_BANKS reads %h after an AXI reset cut a write of %h, expected %h or %h", value,
+                         32'h1 << bank, {27'd0, held_bits}, {27'd0, held_bits & ~(5'd1 << bank)}));
+        lost_banks = value[4:0];
+      end
+      service_on = 1;
+      drain();
+    end
+    check_records();
+  endtask
+
+  // ================================================================
   // RUN
   // ================================================================
   initial begin
@@ -2249,6 +2654,7 @@
       "software": run_software();
       "resets": run_resets();
       "lost_refusals": run_lost_refusals();
+      "lost_banks": run_lost_banks();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/ptu_tb_pkg.sv
+++ b/tb/ptu_tb_pkg.sv
@@ -125,11 +125,14 @@
   int line_writes_open[logic [39:0]];
 
   // REGISTERS
-  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0003;
   localparam logic [31:0] IRQ_MASK = 32'h0000_000F;  // IRQ_STATUS and IRQ_ENABLE bits
   localparam int          IRQ_REFUSAL_LOST = 3;
   localparam int          IRQ_AXI_CYCLES = 3;         // irq follows a register change within this
   bit                     irq_refusal_lost = 0;       // IRQ_STATUS[3] as far as the bench knows it
+  localparam logic [31:0] LOST_BANKS_MASK = 32'h0000_001F;
+  localparam int          LOST_LOG_BIT = 4;           // a push into the full retry log
+  logic [4:0]             lost_banks = '0;            // LOST_BANKS as far as the bench knows it
 
   // AXI4-LITE COMMANDS, SERVED ONE AT A TIME BY THE MASTER
   typedef struct {
@@ -142,6 +145,12 @@
     longint      posted;
     longint      t_request;                     // core cycle of the later of AW and W, or of AR
     longint      t_response;                    // core cycle of the B or R transfer
+    logic [3:0]  strobe;
+    int          read_after;                    // a write's own read: clk_axi cycles after AW and W, or -1
+    logic [15:0] read_addr;
+    logic [31:0] read_data;
+    logic [1:0]  read_resp;
+    longint      t_read;                        // core cycle of that read's R transfer
   } axi_command_t;
 
   axi_command_t axi_commands[int];
@@ -568,9 +577,11 @@
     endfunction
 
     // AXI4-LITE COMMANDS
-    static function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data);
+    static function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
+                                           int read_after = -1, logic [15:0] read_addr = '0);
       axi_command_t command;
-      command = '{write, addr, data, 2'b11, 0, 0, cycle, 0, 0};
+      command = '{write: write, addr: addr, data: data, resp: 2'b11, posted: cycle, strobe: strobe,
+                  read_after: read_after, read_addr: read_addr, read_resp: 2'b11, default: 0};
       axi_commands[++axi_tickets] = command;
       axi_queue.push_back(axi_tickets);
       return axi_tickets;
@@ -599,6 +610,24 @@
       irq_refusal_lost = next[IRQ_REFUSAL_LOST];
     endfunction
 
+    // LOST BANKS
+    // Bits 0 to 3 are the banks' losses at a full intake, bit 4 a push into the full log. A bit is
+    // set in the cycle after its event and cleared only by a write of 1 with wstrb[0] set, and an
+    // event in the cycle of that write keeps it set.
+    static function automatic logic [4:0] lost_banks_next(logic [4:0] bits, logic [4:0] events, bit write,
+                                                        logic [31:0] data, logic [3:0] strobe);
+      logic [4:0] cleared = (write && strobe[0]) ? data[4:0] : 5'b00000;
+      return (bits & ~cleared) | events;
+    endfunction
+
+    static function automatic void note_lost(logic [4:0] events);
+      lost_banks = lost_banks_next(lost_banks, events, 0, '0, 4'h0);
+    endfunction
+
+    static function automatic void note_lost_banks_write(logic [31:0] data, logic [3:0] strobe);
+      lost_banks = lost_banks_next(lost_banks, 5'b00000, 1, data, strobe);
+    endfunction
+
     // FRAMES AND PAGES
     // Frame f lies at an odd multiple of f in the upper half of DRAM, so that every address bit
     // of the translations moves.
@@ -757,6 +786,7 @@
       release_after.delete();
       job_known = 0;
       irq_refusal_lost = 0;
+      lost_banks = '0;
     endfunction
   endclass
 
@@ -925,8 +955,9 @@
     ptu_tb_model::translation_left(lane, serial, status, addr, len);
   endfunction
 
-  function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data);
-    return ptu_tb_model::axi_post(write, addr, data);
+  function automatic int axi_post(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
+                                  int read_after = -1, logic [15:0] read_addr = '0);
+    return ptu_tb_model::axi_post(write, addr, data, strobe, read_after, read_addr);
   endfunction
 
   function automatic logic [3:0] irq_status_next(logic [3:0] status, logic [2:0] conditions, bit refusal_lost,
@@ -942,6 +973,14 @@
     ptu_tb_model::note_irq_status_write(data, loss_in_cycle);
   endfunction
 
+  function automatic void note_lost(logic [4:0] events);
+    ptu_tb_model::note_lost(events);
+  endfunction
+
+  function automatic void note_lost_banks_write(logic [31:0] data, logic [3:0] strobe);
+    ptu_tb_model::note_lost_banks_write(data, strobe);
+  endfunction
+
   function automatic logic [30:0] new_frame();
     return ptu_tb_model::new_frame();
   endfunction
--- a/tb/ptu_tb_axi.sv
+++ b/tb/ptu_tb_axi.sv
@@ -65,6 +65,8 @@
   int          waited = 0;
   bit          address_done = 0;
   bit          data_done = 0;
+  bit          response_done = 0;
+  bit          read_open = 0;                   // a write's own read, presented and not yet answered
 
   function automatic void finish(logic [1:0] resp, logic [31:0] data, bit cut);
     axi_commands[ticket].resp = resp;
@@ -83,6 +85,7 @@
   always @(posedge clk) begin
     if (axi_reset) begin
       if (busy) finish(2'b11, '0, 1);
+      read_open = 0;
       awvalid <= 0;
       wvalid <= 0;
       bready <= 0;
@@ -105,8 +108,27 @@
           if (!address_done || !data_done) fail("AXI write response before its address and data");
           bready <= 0;
           axi_commands[ticket].t_response = cycle;
-          finish(bresp, '0, 0);
+          axi_commands[ticket].resp = bresp;
+          response_done = 1;
         end
+
+        // A read of the write's own, on AR and R while the write goes on
+        if (read_open && arvalid && arready) arvalid <= 0;
+        if (read_open && rvalid && rready) begin
+          rready <= 0;
+          read_open = 0;
+          axi_commands[ticket].read_data = rdata;
+          axi_commands[ticket].read_resp = rresp;
+          axi_commands[ticket].t_read = cycle;
+        end
+        if (axi_commands[ticket].read_after == waited) begin
+          read_open = 1;
+          arvalid <= 1;
+          araddr <= axi_commands[ticket].read_addr;
+          rready <= 1;
+        end
+        if (response_done && !read_open && axi_commands[ticket].read_after < waited)
+          finish(axi_commands[ticket].resp, '0, 0);
       end else begin
         if (arvalid && arready) begin
           address_done = 1;
@@ -122,6 +144,7 @@
       end
       if (busy && waited > timeout) begin
         fail($sformatf("AXI access to %h got no response", axi_commands[ticket].addr));
+        read_open = 0;
         awvalid <= 0;
         wvalid <= 0;
         bready <= 0;
@@ -136,13 +159,20 @@
       waited = 0;
       address_done = 0;
       data_done = 0;
+      response_done = 0;
       if (axi_commands[ticket].write) begin
         awvalid <= 1;
         awaddr <= axi_commands[ticket].addr;
         wvalid <= 1;
         wdata <= axi_commands[ticket].data;
-        wstrb <= 4'hf;
+        wstrb <= axi_commands[ticket].strobe;
         bready <= 1;
+        if (axi_commands[ticket].read_after == 0) begin
+          read_open = 1;
+          arvalid <= 1;
+          araddr <= axi_commands[ticket].read_addr;
+          rready <= 1;
+        end
       end else begin
         arvalid <= 1;
         araddr <= axi_commands[ticket].addr;
