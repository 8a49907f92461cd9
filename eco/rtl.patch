--- a/rtl/spe_apb.sv
+++ b/rtl/spe_apb.sv
@@ -230,12 +230,19 @@
     end
   end
 
-  assign irq = |(status_flags & irq_enable);
+  // irq leaves the block for another clock domain, so it comes straight from a flop
+  always_ff @(posedge pclk) begin
+    if (rst) begin
+      irq <= 1'b0;
+    end else begin
+      irq <= |(status_flags & irq_enable);
+    end
+  end
 
   // read data
   always_comb begin
     case (word)
-      ID:           prdata = 32'h5350_4501;
+      ID:           prdata = 32'h5350_4502;
       CTRL:         prdata = {29'd0, commit_resync_p & handshake_busy, commit_qp_restart_p & handshake_busy, commit_busy};
       STATUS:       prdata = {20'd0, status_flags, 5'd0, locked_p, core_reset_p, commit_busy};
       IRQ_ENABLE:   prdata = {20'd0, irq_enable, 8'd0};
