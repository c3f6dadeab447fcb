--- a/rtl/ptu_regfile.sv
+++ b/rtl/ptu_regfile.sv
@@ -48,7 +48,7 @@
   input  logic             command_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h50540002;
+  localparam logic [31:0] ID_VALUE = 32'h50540003;
 
   // REGISTER ADDRESSES, BITS [7:2]
   localparam logic [5:0] A_ID = 6'h00;
@@ -71,6 +71,7 @@
   localparam logic [5:0] A_IRQ_STATUS = 6'h14;
   localparam logic [5:0] A_IRQ_ENABLE = 6'h15;
   localparam logic [5:0] A_REFUSALS_LOST = 6'h16;
+  localparam logic [5:0] A_LOST_BANKS = 6'h17;
 
   function automatic logic mapped(input logic [15:2] address);
     logic [5:0] word;
@@ -143,6 +144,7 @@
   logic command_start;
   logic command_finish;
   logic free_full;
+  logic write_lost_q;             // the held address is LOST_BANKS
 
   assign write_pending = (write_request != write_seen) & ~command_valid;
   assign write_word = write_address[7:2];
@@ -193,7 +195,7 @@
         write_stage <= 1'b0;
         if (!command_start) begin
           write_done <= write_seen;
-          write_error <= ~write_mapped_q | (write_hit_q[W_FREE_FRAME] & free_full);
+          write_error <= ~(write_mapped_q | write_lost_q) | (write_hit_q[W_FREE_FRAME] & free_full);
         end
       end
       if (command_finish) begin
@@ -416,6 +418,30 @@
     end
   end
 
+  // LOST BANKS
+  // Bits 0 to 3 record a refusal lost at the full intake of bank 0 to 3, bit 4 a log push that found
+  // the log full. LOST_BANKS stays out of mapped() and the hit vectors. Its address is decoded apart
+  // in every cycle from the address that the slave holds, so that the change adds its own flops and
+  // leaves the gates of the existing decode as they are.
+  logic [4:0] lost_event;
+  logic [4:0] lost_clear;
+  logic [4:0] lost_banks;
+
+  always_ff @(posedge clk) begin
+    write_lost_q <= (write_address[15:8] == 8'h00) & (write_word == A_LOST_BANKS);
+  end
+
+  assign lost_event = {log_push & ~log_accept, refusals_lost};
+  assign lost_clear = (write_apply & write_lost_q) ? (write_data[4:0] & strobe_mask[4:0]) : 5'b00000;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost_banks <= '0;
+    end else begin
+      lost_banks <= (lost_banks & ~lost_clear) | lost_event;
+    end
+  end
+
   // FIFO HEADS
   // The head entries of the release FIFO and the retry log are registered, each with its valid,
   // so that a read takes a snapshot that is one cycle old and consistent. A read pops only what
@@ -479,6 +505,7 @@
   logic [16:0][31:0] read_source;
   logic [31:0] read_value;
   logic [6:0] status_value;
+  logic read_lost_q;              // the held address is LOST_BANKS
 
   assign read_start = (read_request != read_seen) & ~read_stage & ~rst_axi_q[1];
   assign read_apply = read_stage;
@@ -532,6 +559,10 @@
     for (int source = 0; source < 17; source++) begin
       read_value = read_value | (read_source[source] & {32{read_hit_q[source]}});
     end
+    // No hit bit is set for LOST_BANKS, so its bits can take the value over.
+    if (read_lost_q) begin
+      read_value[4:0] = lost_banks;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -542,6 +573,10 @@
   end
 
   always_ff @(posedge clk) begin
+    read_lost_q <= (read_address[15:8] == 8'h00) & (read_word == A_LOST_BANKS);
+  end
+
+  always_ff @(posedge clk) begin
     if (rst | rst_axi) begin
       read_seen <= 1'b0;
       read_stage <= 1'b0;
@@ -555,7 +590,7 @@
       if (read_apply) begin
         read_stage <= 1'b0;
         read_done <= read_seen;
-        read_error <= ~read_mapped_q;
+        read_error <= ~(read_mapped_q | read_lost_q);
       end
     end
   end
