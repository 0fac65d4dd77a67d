Revision B of the RTL from revision C: apply with patch -p1 to a copy of the checkout's rtl/.
Written by scripts/revision_b_patch.sh.

diff -ruN c/rtl/bdof.sv b/rtl/bdof.sv
--- c/rtl/bdof.sv
+++ b/rtl/bdof.sv
@@ -67,57 +67,35 @@
     logic csr_reset_n;
     logic pt_reset_n;
 
-    logic core_held_n;
-    logic core_csr_reset_n;
-
     bdof_reset_sync u_rst_core (
-        .clk        (clk),
-        .rst_in_n   (rst_n),
-        .test_mode  (test_mode),
-        .after_n    (1'b1),
-        .rst_out_n  (core_reset_n),
-        .held_out_n (core_held_n)
+        .clk       (clk),
+        .rst_in_n  (rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (core_reset_n)
     );
 
     // The port gates take a reset copy of their own, so that the wide reset tree of the core stays off
-    // the ready and valid outputs. It synchronizes the core copy's release rather than the pin's, so the
-    // ports release two edges after the core whatever its first stage resolves to, and no handshake
-    // completes while the state behind a port is still held.
+    // the ready and valid outputs. Both copies release on the same edge or one cycle apart, and the
+    // gated flops are still held by the core reset, so a port never shows a beat early.
     bdof_reset_sync u_rst_port (
-        .clk        (clk),
-        .rst_in_n   (rst_n),
-        .test_mode  (test_mode),
-        .after_n    (core_held_n),
-        .rst_out_n  (port_reset_n),
-        .held_out_n ()
+        .clk       (clk),
+        .rst_in_n  (rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (port_reset_n)
     );
 
     bdof_reset_sync u_rst_csr (
-        .clk        (csr_clk),
-        .rst_in_n   (csr_rst_n),
-        .test_mode  (test_mode),
-        .after_n    (1'b1),
-        .rst_out_n  (csr_reset_n),
-        .held_out_n ()
-    );
-
-    // rst_n on csr_clk, for the register bridge's csr_clk half
-    bdof_reset_sync u_rst_core_csr (
-        .clk        (csr_clk),
-        .rst_in_n   (rst_n),
-        .test_mode  (test_mode),
-        .after_n    (1'b1),
-        .rst_out_n  (core_csr_reset_n),
-        .held_out_n ()
+        .clk       (csr_clk),
+        .rst_in_n  (csr_rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (csr_reset_n)
     );
 
     bdof_reset_sync u_rst_pt (
-        .clk        (clk),
-        .rst_in_n   (pt_rst_n),
-        .test_mode  (test_mode),
-        .after_n    (1'b1),
-        .rst_out_n  (pt_reset_n),
-        .held_out_n ()
+        .clk       (clk),
+        .rst_in_n  (pt_rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (pt_reset_n)
     );
 
     // Commands and block sequencing
@@ -712,23 +690,22 @@
     logic [31:0] acc_rdata;
 
     bdof_csr_bridge u_csr_bridge (
-        .clk            (clk),
-        .core_rst_n     (core_reset_n),
-        .core_csr_rst_n (core_csr_reset_n),
-        .csr_clk        (csr_clk),
-        .csr_rst_n      (csr_reset_n),
-        .scan_en        (scan_en),
-        .reg_req        (reg_req),
-        .reg_we         (reg_we),
-        .reg_addr       (reg_addr),
-        .reg_wdata      (reg_wdata),
-        .reg_ack        (reg_ack),
-        .reg_rdata      (reg_rdata),
-        .acc_valid      (acc_valid),
-        .acc_we         (acc_we),
-        .acc_addr       (acc_addr),
-        .acc_wdata      (acc_wdata),
-        .acc_rdata      (acc_rdata)
+        .clk        (clk),
+        .core_rst_n (core_reset_n),
+        .csr_clk    (csr_clk),
+        .csr_rst_n  (csr_reset_n),
+        .scan_en    (scan_en),
+        .reg_req    (reg_req),
+        .reg_we     (reg_we),
+        .reg_addr   (reg_addr),
+        .reg_wdata  (reg_wdata),
+        .reg_ack    (reg_ack),
+        .reg_rdata  (reg_rdata),
+        .acc_valid  (acc_valid),
+        .acc_we     (acc_we),
+        .acc_addr   (acc_addr),
+        .acc_wdata  (acc_wdata),
+        .acc_rdata  (acc_rdata)
     );
 
     bdof_csr #(.LANES(LANES)) u_csr (
diff -ruN c/rtl/bdof_csr_bridge.sv b/rtl/bdof_csr_bridge.sv
--- c/rtl/bdof_csr_bridge.sv
+++ b/rtl/bdof_csr_bridge.sv
@@ -2,16 +2,12 @@
 // withdraws it when the acknowledge level arrives, takes the read data a cycle later and holds reg_ack until
 // reg_req and the acknowledge level are both low. The clk half performs the access for one cycle when the
 // request level rises, keeps its read data in a holding register and follows the request level with its
-// acknowledge. The request level crosses only while the csr_clk half is out of both its resets: csr_rst_n
-// and rst_n, the latter seen through a synchronizer on csr_clk, which also withdraws the request. So no
-// access that a host did not raise since the last reset reaches the core, and a request that the host still
-// holds is raised again once rst_n has been seen.
+// acknowledge.
 module bdof_csr_bridge (
     input  logic        clk,
     input  logic        core_rst_n,
     input  logic        csr_clk,
     input  logic        csr_rst_n,
-    input  logic        core_csr_rst_n,
     input  logic        scan_en,
 
     input  logic        reg_req,
@@ -35,7 +31,6 @@
     logic        ack_q;
     logic        acknowledged;
     logic        start;
-    logic        request_level;
 
     // clk half
     logic        gclk;
@@ -45,14 +40,11 @@
 
     // Request and acknowledge levels
     // The acknowledge synchronizer is never reset, so that right after csr_rst_n it already shows whether
-    // the clk half still holds an old acknowledge. Both resets of the csr_clk half mask the request level
-    // from their assertion, before any csr_clk edge has cleared the request.
-    assign request_level = request & csr_rst_n & core_csr_rst_n;
-
+    // the clk half still holds an old acknowledge.
     bdof_sync u_request_sync (
         .clk   (clk),
         .rst_n (core_rst_n),
-        .d     (request_level),
+        .d     (request),
         .q     (requested)
     );
 
@@ -75,9 +67,7 @@
         end else begin
             request_in <= reg_req;
 
-            if (!core_csr_rst_n) begin
-                request <= 1'b0;
-            end else if (start) begin
+            if (start) begin
                 request <= 1'b1;
             end else if (acknowledged) begin
                 request <= 1'b0;
@@ -105,7 +95,8 @@
     end
 
     // Read data
-    // It is taken a cycle after the request is withdrawn.
+    // It is taken a cycle after the request is withdrawn. A core reset can make the clk half repeat the
+    // access until it sees the request fall, and the holding register must not change under the capture.
     always_ff @(posedge csr_clk) begin
         if (capture) begin
             reg_rdata <= read_hold;
diff -ruN c/rtl/bdof_reset_sync.sv b/rtl/bdof_reset_sync.sv
--- c/rtl/bdof_reset_sync.sv
+++ b/rtl/bdof_reset_sync.sv
@@ -1,13 +1,9 @@
-// Reset synchronizer: asynchronous assertion, release after two clock edges, the pin itself in test mode.
-// The first stage takes after_n, tied high unless a copy must release after the synchronizer whose second
-// stage (held_out_n) drives it.
+// Reset synchronizer: asynchronous assertion, release after two clock edges, the pin itself in test mode
 module bdof_reset_sync (
     input  logic clk,
     input  logic rst_in_n,
     input  logic test_mode,
-    input  logic after_n,
-    output logic rst_out_n,
-    output logic held_out_n
+    output logic rst_out_n
 );
 
     logic meta;
@@ -18,13 +14,11 @@
             meta <= 1'b0;
             held_n <= 1'b0;
         end else begin
-            meta <= after_n;
+            meta <= 1'b1;
             held_n <= meta;
         end
     end
 
-    assign held_out_n = held_n;
-
     // Test-mode bypass built from kit cells, so that synthesis keeps it a mux. Folded into the logic
     // behind it, the raw pin would reach every reset gate in functional mode, where test_mode = 0 can't
     // cut it in timing.
