Revision A of the RTL from revision B: apply with patch -p1 to a copy of the checkout's rtl/.
Written by scripts/revision_a_patch.sh.

diff -ruN b/rtl/bdof.sv a/rtl/bdof.sv
--- b/rtl/bdof.sv
+++ a/rtl/bdof.sv
@@ -613,8 +613,6 @@
     logic       sb_buf;
     logic [3:0] sb_index;
     logic [1:0] buf_free;
-    logic [4:0] block_reinterp;
-    logic [4:0] sent_reinterp;
 
     bdof_output #(.LANES(LANES)) u_output (
         .clk            (clk),
@@ -657,8 +655,7 @@
         .sb_done        (sb_done),
         .sb_buf         (sb_buf),
         .sb_index       (sb_index),
-        .buf_free       (buf_free),
-        .block_reinterp (block_reinterp)
+        .buf_free       (buf_free)
     );
 
     bdof_outbuf u_outbuf (
@@ -677,9 +674,7 @@
         .out_valid  (out_valid),
         .out_ready  (out_ready),
         .out_data   (out_data),
-        .block_sent (block_sent),
-        .block_reinterp (block_reinterp),
-        .sent_reinterp  (sent_reinterp)
+        .block_sent (block_sent)
     );
 
     // Registers
@@ -719,7 +714,6 @@
         .acc_rdata  (acc_rdata),
         .cmd_accept (cmd_accept),
         .block_sent (block_sent),
-        .sent_reinterp (sent_reinterp),
         .csr_lambda (csr_lambda),
         .csr_thresh (csr_thresh)
     );
diff -ruN b/rtl/bdof_csr.sv a/rtl/bdof_csr.sv
--- b/rtl/bdof_csr.sv
+++ a/rtl/bdof_csr.sv
@@ -14,7 +14,6 @@
 
     input  logic        cmd_accept,
     input  logic        block_sent,
-    input  logic [4:0]  sent_reinterp,
     output logic [15:0] csr_lambda,
     output logic [3:0]  csr_thresh
 );
@@ -26,7 +25,6 @@
     localparam logic [7:0] ADDR_STATUS = 8'h04;
     localparam logic [7:0] ADDR_BLOCKS = 8'h05;
     localparam logic [7:0] ADDR_SCRATCH = 8'h06;
-    localparam logic [7:0] ADDR_REINTERP = 8'h07;
 
     logic        gclk;
     logic        write;
@@ -34,8 +32,6 @@
     logic        sent_pending;
     logic [31:0] scratch;
     logic [2:0]  in_flight;
-    logic [31:0] reinterp;
-    logic [31:0] reinterp_added;
 
     assign write = acc_valid & acc_we;
 
@@ -82,20 +78,6 @@
         end
     end
 
-    // Re-interpolated subblocks of sent blocks
-    // A write in the cycle of a completion takes the block's count at once, unlike BLOCKS.
-    assign reinterp_added = block_sent ? {27'd0, sent_reinterp} : 32'd0;
-
-    always_ff @(posedge gclk) begin
-        if (!rst_n) begin
-            reinterp <= 32'd0;
-        end else if (write && acc_addr == ADDR_REINTERP) begin
-            reinterp <= acc_wdata + reinterp_added;
-        end else begin
-            reinterp <= reinterp + reinterp_added;
-        end
-    end
-
     // Blocks accepted and not yet sent
     // Two in the queue, two in the tile halves and two in the output buffers make at most six.
     always_ff @(posedge gclk) begin
@@ -124,7 +106,6 @@
             ADDR_STATUS:  acc_rdata = {31'd0, in_flight != 3'd0};
             ADDR_BLOCKS:  acc_rdata = blocks;
             ADDR_SCRATCH: acc_rdata = scratch;
-            ADDR_REINTERP: acc_rdata = reinterp;
             default:      acc_rdata = 32'd0;
         endcase
     end
diff -ruN b/rtl/bdof_outbuf.sv a/rtl/bdof_outbuf.sv
--- b/rtl/bdof_outbuf.sv
+++ a/rtl/bdof_outbuf.sv
@@ -21,10 +21,7 @@
   output logic        out_valid,
   input  logic        out_ready,
   output logic [39:0] out_data,
-  output logic        block_sent,
-
-  input  logic [4:0]  block_reinterp,
-  output logic [4:0]  sent_reinterp
+  output logic        block_sent
 );
 
   localparam int SKID = 3;
@@ -71,7 +68,6 @@
   logic [1:0]       count_taken;
   logic [1:0]       count_held;
   beat_t            beat_taken;
-  logic [1:0][4:0]  reinterp_slot_q;
 
   bdof_clock_gate u_clock_gate (
     .clk(clk),
@@ -146,24 +142,6 @@
       end
     end
   end
-
-  // Re-interpolation count of each block held
-  // A buffer's count is written at each of its subblocks and is final with the block's last one. It moves
-  // on with the block's last row, and stays in sent_reinterp until the next block's last row is read, which
-  // the occupancy limit keeps behind the move of this block's last beat.
-  always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
-      reinterp_slot_q <= '0;
-      sent_reinterp <= '0;
-    end else begin
-      if (sb_done) begin
-        reinterp_slot_q[sb_buf] <= block_reinterp;
-      end
-      if (read_q[1].valid && read_q[1].block_end) begin
-        sent_reinterp <= reinterp_slot_q[read_q[1].buffer];
-      end
-    end
-  end
 
   always_ff @(posedge gated_clk) begin
     read_q <= {read_q[0], issue_read};
diff -ruN b/rtl/bdof_output.sv a/rtl/bdof_output.sv
--- b/rtl/bdof_output.sv
+++ a/rtl/bdof_output.sv
@@ -52,8 +52,7 @@
   output logic                 sb_done,
   output logic                 sb_buf,
   output logic [3:0]           sb_index,
-  input  logic [1:0]           buf_free,
-  output logic [4:0]           block_reinterp
+  input  logic [1:0]           buf_free
 );
 
   localparam int GROUPS = 16 / LANES;
@@ -211,11 +210,6 @@
   // Completion
   logic [3:0] done_count_q;
 
-  // Re-interpolation count
-  logic       row_started_q;
-  logic [2:0] row_reinterp;
-  logic [4:0] reinterp_count_q;
-
   bdof_clock_gate u_clock_gate (
     .clk(clk),
     .en(gate_enable),
@@ -400,30 +394,6 @@
     end
   endfunction
 
-  // Re-interpolated subblocks, counted from the row's decisions in the cycle after the row starts, which
-  // keeps the count off the decision logic's path. The block's count is latched one cycle after its
-  // sixteenth decision, and the next block's decisions may follow in the next row.
-  assign row_reinterp = 3'(active_reinterp_q[0]) + 3'(active_reinterp_q[1]) + 3'(active_reinterp_q[2])
-                      + 3'(active_reinterp_q[3]);
-
-  always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
-      row_started_q <= 1'b0;
-      reinterp_count_q <= '0;
-      block_reinterp <= '0;
-    end else begin
-      row_started_q <= row_start;
-      if (row_started_q) begin
-        if (active_row_q == 2'd3) begin
-          reinterp_count_q <= '0;
-          block_reinterp <= reinterp_count_q + 5'(row_reinterp);
-        end else begin
-          reinterp_count_q <= reinterp_count_q + 5'(row_reinterp);
-        end
-      end
-    end
-  end
-
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       state_q <= IDLE;
@@ -714,7 +684,6 @@
     if (rst_n) begin
       assert (!(correct_delay_q[CORRECT_DELAY-1].valid && interp_write.valid));
       assert (!(out_start && !out_accept));
-      reinterp_count_in_time: assert (!(row_started_q && active_row_q == 2'd3 && done_block_q != engine_block_q));
     end
   end
 
