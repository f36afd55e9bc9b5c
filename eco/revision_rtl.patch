--- a/rtl/jce_regs.sv
+++ b/rtl/jce_regs.sv
@@ -214,7 +214,10 @@
 
   // Read data
   // A counter is read as the operation of its access applies, so the value
-  // is the one before that operation.
+  // is the one before that operation. REVISION (0x0c) reads 1. Its bit is
+  // ORed in outside the counter branch, so that the spare gates of the
+  // metal-only change, ahead of the hold of xrdata[0], give the same next
+  // state from every register state.
   logic [31:0] read_data;
 
   always_comb begin
@@ -233,6 +236,7 @@
         default: read_data = 32'd0;
       endcase
     end
+    read_data[0] = read_data[0] | (acc_addr == 8'h0c);
   end
 
   // Held through core reset so that reg_clk never samples a moving value
