--- a/rtl/rtu_reg_port.sv
+++ b/rtl/rtu_reg_port.sv
@@ -4,10 +4,13 @@
 // The forward flag also serves as the pending flag (both are set and cleared
 // together): only an acknowledge seen while it is set completes the request,
 // so an acknowledge left over from an earlier request never sets reg_ack.
-// reg_ack falls only after reg_req is seen low.
+// reg_ack falls only after reg_req is seen low. The reset pin itself also
+// clears the flag and holds the core's copy at 0, so a flag left over from
+// power-up never reaches the core, whichever reset is released first.
 module rtu_reg_port (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
+  input  logic        cfg_pin_rst_n,
   input  logic        scan_en,
   input  logic        reg_req,
   input  logic        reg_write,
@@ -15,7 +18,7 @@
   input  logic [1:0]  reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
-  output logic        forward,
+  output logic        core_forward,
   output logic        request_write,
   output logic [3:0]  request_addr,
   output logic [1:0]  request_wdata,
@@ -23,6 +26,7 @@
   input  logic [31:0] core_rdata
 );
 
+  logic forward;
   logic ack_sync;
   logic forward_set;
   logic ack_take;
@@ -37,9 +41,13 @@
   // handshake
   assign forward_set = cfg_rst_n & reg_req & ~reg_ack & ~forward & ~ack_sync;
   assign ack_take = ack_sync & forward;
+  assign core_forward = forward & cfg_pin_rst_n;
 
+  // The pin clears the flag from the first edge that samples it low. When
+  // it is released, the synchronized reset is still low and holds
+  // forward_set off, so the flag stays 0 whichever way the pin is seen.
   always_ff @(posedge cfg_clk) begin
-    if (!cfg_rst_n)
+    if (!cfg_rst_n || !cfg_pin_rst_n)
       forward <= 1'b0;
     else if (forward_set)
       forward <= 1'b1;
--- a/rtl/rtu_top.sv
+++ b/rtl/rtu_top.sv
@@ -207,6 +207,7 @@
   rtu_reg_port u_reg_port (
     .cfg_clk       (cfg_clk),
     .cfg_rst_n     (cfg_sync_rst_n),
+    .cfg_pin_rst_n (cfg_rst_n),
     .scan_en       (scan_en),
     .reg_req       (reg_req),
     .reg_write     (reg_write),
@@ -214,7 +215,7 @@
     .reg_wdata     (reg_wdata[1:0]),
     .reg_ack       (reg_ack),
     .reg_rdata     (reg_rdata),
-    .forward       (forward),
+    .core_forward  (forward),
     .request_write (request_write),
     .request_addr  (request_addr),
     .request_wdata (request_wdata),
