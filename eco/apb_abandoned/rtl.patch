--- a/rtl/top/ralu_apb_bridge.sv
+++ b/rtl/top/ralu_apb_bridge.sv
@@ -49,10 +49,11 @@
   assign access_seen = select_seen & enable_seen;
 
   // Address, direction and data stop loading once the access phase is seen, one cycle before the request rises,
-  // and stay fixed until the bridge returns to idle. A bus that changes under a pending request, as a master in
-  // reset may do, then never reaches the core.
+  // and stay fixed until the response is given. A bus that changes under a pending request, as a master in reset
+  // may do, then never reaches the core. They load again in FINISH, where the request is low, because the bus
+  // then holds the access phase of a transfer whose setup phase met the ready edge.
   always_ff @(posedge apb_clk) begin
-    if (state == IDLE && !access_seen) begin
+    if ((state == IDLE && !access_seen) || state == FINISH) begin
       request_addr <= apb_paddr;
       request_write <= apb_pwrite;
       request_wdata <= apb_pwdata;
