Trial of release 1.1.1, applied in place of rtl.patch by make eco-trials-apb_abandoned.
The direction loads again in FINISH, address and write data in IDLE alone.
The +test=apb run must fail on it.

--- a/rtl/top/ralu_apb_bridge.sv
+++ b/rtl/top/ralu_apb_bridge.sv
@@ -52,9 +52,11 @@
   // and stay fixed until the bridge returns to idle. A bus that changes under a pending request, as a master in
   // reset may do, then never reaches the core.
   always_ff @(posedge apb_clk) begin
+    if ((state == IDLE && !access_seen) || state == FINISH) begin
+      request_write <= apb_pwrite;
+    end
     if (state == IDLE && !access_seen) begin
       request_addr <= apb_paddr;
-      request_write <= apb_pwrite;
       request_wdata <= apb_pwdata;
     end
   end
