diff -ruN a/rtl/kvpu_axi_port.sv b/rtl/kvpu_axi_port.sv
--- a/rtl/kvpu_axi_port.sv
+++ b/rtl/kvpu_axi_port.sv
@@ -762,8 +762,9 @@
       write_beat_taken <= 1'b0;
       decerr_sent <= 1'b0;
     end else begin
-      burst_active <= aw_count != 3'd0 || ar_count != 3'd0 || read_active || write_state != WRITE_IDLE
-                      || order_count != 5'd0 || axi_rvalid || axi_bvalid;
+      // an address taken at the last edge is not in its queue yet
+      burst_active <= aw_push || ar_push || aw_count != 3'd0 || ar_count != 3'd0 || read_active
+                      || write_state != WRITE_IDLE || order_count != 5'd0 || axi_rvalid || axi_bvalid;
       read_beat_sent <= axi_rvalid && axi_rready;
       write_beat_taken <= w_push;
       decerr_sent <= (axi_rvalid && axi_rready && axi_rresp == RESP_DECERR)
