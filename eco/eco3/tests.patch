--- a/tests/ptu_reset_x_tb.sv
+++ b/tests/ptu_reset_x_tb.sv
@@ -120,7 +120,9 @@
       if (waited >= 400) fail("lanes not ready 400 cycles after the reset");
     end
     axi_read(16'h000, data, resp);
-    if (data !== 32'h5054_0002 || resp !== 2'b00) fail($sformatf("ID reads %h, response %b", data, resp));
+    if (data !== 32'h5054_0003 || resp !== 2'b00) fail($sformatf("ID reads %h, response %b", data, resp));
+    axi_read(16'h05C, data, resp);
+    if (data !== 32'h0 || resp !== 2'b00) fail($sformatf("LOST_BANKS reads %h, response %b", data, resp));
     axi_write(16'h054, 32'h7, resp);
     if (resp !== 2'b00) fail($sformatf("IRQ_ENABLE write answered %b", resp));
     axi_read(16'h054, data, resp);
