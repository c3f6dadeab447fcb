--- a/rtl/ptu_regfile.sv
+++ b/rtl/ptu_regfile.sv
@@ -48,7 +48,7 @@
   input  logic             command_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h50540001;
+  localparam logic [31:0] ID_VALUE = 32'h50540002;
 
   // REGISTER ADDRESSES, BITS [7:2]
   localparam logic [5:0] A_ID = 6'h00;
@@ -256,8 +256,8 @@
 
   // WRITABLE REGISTERS
   logic [1:0] page_hi;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_status;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_status;
   logic [4:0] counter_clear;
 
   always_ff @(posedge clk) begin
@@ -276,7 +276,7 @@
         page_hi <= (page_hi & ~strobe_mask[1:0]) | (write_data[1:0] & strobe_mask[1:0]);
       end
       if (write_hit_q[W_IRQ_ENABLE]) begin
-        irq_enable <= (irq_enable & ~strobe_mask[2:0]) | (write_data[2:0] & strobe_mask[2:0]);
+        irq_enable <= (irq_enable & ~strobe_mask[3:0]) | (write_data[3:0] & strobe_mask[3:0]);
       end
     end
   end
@@ -394,20 +394,24 @@
   end
 
   // INTERRUPTS
-  // A status bit is set in every cycle in which its condition holds, so clearing it sticks only
-  // once the condition has gone.
+  // Bits 0 to 2 are set in every cycle in which their condition holds, so clearing one sticks only
+  // once the condition has gone. Bit 3 records an event and holds until it is cleared, and a loss
+  // in the cycle of the clearing write keeps it set.
   logic [2:0] irq_condition;
-  logic [2:0] irq_clear;
+  logic [3:0] irq_clear;
+  logic refusal_lost;
 
   assign irq_condition = {frame_wait, log_count != 5'd0, release_count != 4'd0};
-  assign irq_clear = (write_apply & write_hit_q[W_IRQ_STATUS]) ? (write_data[2:0] & strobe_mask[2:0]) : 3'b000;
+  assign refusal_lost = (refusals_lost != 4'd0) | (log_push & ~log_accept);
+  assign irq_clear = (write_apply & write_hit_q[W_IRQ_STATUS]) ? (write_data[3:0] & strobe_mask[3:0]) : 4'b0000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_status <= '0;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_condition;
+      irq_status[2:0] <= (irq_status[2:0] & ~irq_clear[2:0]) | irq_condition;
+      irq_status[3] <= (irq_status[3] & ~irq_clear[3]) | refusal_lost;
       irq_level <= |(irq_status & irq_enable);
     end
   end
@@ -521,8 +525,8 @@
     read_source[11] = event_count[1];
     read_source[12] = event_count[2];
     read_source[13] = event_count[3];
-    read_source[14] = {29'd0, irq_status};
-    read_source[15] = {29'd0, irq_enable};
+    read_source[14] = {28'd0, irq_status};
+    read_source[15] = {28'd0, irq_enable};
     read_source[16] = event_count[4];
     read_value = '0;
     for (int source = 0; source < 17; source++) begin
