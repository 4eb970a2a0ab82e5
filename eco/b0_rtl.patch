# ======================================================================
# b0_rtl.patch
# Stepping B0 RTL changes, applied to a copy of rtl/
# ======================================================================

--- a/rtl/axi_write_master.sv
+++ b/rtl/axi_write_master.sv
@@ -55,6 +55,7 @@
     output logic              aw_issue_last,
     output logic              response_valid,
     output logic [5:0]        response_id,
+    output logic              response_error,
     input  logic              pass_job_valid,
     input  logic              pass_job_fence,
     input  logic              pass_job_slot,
@@ -450,7 +451,8 @@
 
     logic bready_register;
 
-    // Kept for stepping B0, which reads it for the fence error flag
+    // Bit 1 marks SLVERR and DECERR for the fence error flag. Bit 0 stays
+    // unread.
     // verilator lint_off UNUSEDSIGNAL
     (* keep *) logic [1:0] response_code;
     // verilator lint_on UNUSEDSIGNAL
@@ -470,6 +472,7 @@
         response_code <= axi_bresp;
     end
 
-    assign axi_bready = bready_register & rst_n;
+    assign axi_bready     = bready_register & rst_n;
+    assign response_error = response_code[1];
 
 endmodule
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -31,7 +31,8 @@
     output logic [1:0][63:0] slot_fence_value,
     output logic             tile_accept,
     output logic             tile_accept_slot,
-    input  logic [1:0]       slot_free
+    input  logic [1:0]       slot_free,
+    input  logic             fence_done
 );
 
     // ------------------------------------------------------------------
@@ -295,16 +296,30 @@
         end
     end
 
-    // Issue enable stays a register per slot because stepping B0 gates it
+    // Only the older slot holds the other, while both are on one surface
+    // and the older fence has no response. The hold reads open_next
+    // because slot_open still shows the older slot open while its
+    // slot_free pulse is high, and fence_done has fallen by then.
+    logic       same_surface;
+    logic       older_pending;
+    logic [1:0] issue_hold;
+    logic [1:0] setup_done;
+
+    assign same_surface  = slot_surface_id[0] == slot_surface_id[1];
+    assign older_pending = same_surface & ~fence_done;
+    assign issue_hold[0] = older_pending & older_slot & open_next[1];
+    assign issue_hold[1] = older_pending & ~older_slot & open_next[0];
+
     for (genvar s = 0; s < 2; s++) begin : g_slot_state
+        // Setup closed by FENCE_HIGH, pass still open or ended
+        assign setup_done[s] = ((current_slot == s) & ((in_setup & op_fence_high) | in_open)) | slot_ended[s];
+
         always_ff @(posedge clk) begin
             if (!rst_n || slot_free[s]) begin
                 issue_enable[s] <= 1'b0;
                 slot_ended[s]   <= 1'b0;
             end else begin
-                if (in_setup && op_fence_high && current_slot == s) begin
-                    issue_enable[s] <= 1'b1;
-                end
+                issue_enable[s] <= setup_done[s] & ~issue_hold[s];
                 if (do_end && current_slot == s) begin
                     slot_ended[s] <= 1'b1;
                 end
--- a/rtl/oilbird_rsv.sv
+++ b/rtl/oilbird_rsv.sv
@@ -122,6 +122,7 @@
     logic             tile_accept;
     logic             tile_accept_slot;
     logic [1:0]       slot_free;
+    logic             fence_done;
 
     command_decoder decoder (
         .clk               (gpu_clk),
@@ -146,7 +147,8 @@
         .slot_fence_value  (slot_fence_value),
         .tile_accept       (tile_accept),
         .tile_accept_slot  (tile_accept_slot),
-        .slot_free         (slot_free)
+        .slot_free         (slot_free),
+        .fence_done        (fence_done)
     );
 
     // ------------------------------------------------------------------
@@ -262,6 +264,7 @@
     logic         aw_issue_last;
     logic         response_valid;
     logic [5:0]   response_id;
+    logic         response_error;
     logic         pass_job_valid;
     logic         pass_job_fence;
     logic         pass_job_slot;
@@ -317,6 +320,7 @@
         .aw_issue_last     (aw_issue_last),
         .response_valid    (response_valid),
         .response_id       (response_id),
+        .response_error    (response_error),
         .pass_job_valid    (pass_job_valid),
         .pass_job_fence    (pass_job_fence),
         .pass_job_slot     (pass_job_slot),
@@ -341,6 +345,7 @@
         .tile_accept_slot  (tile_accept_slot),
         .slot_free         (slot_free),
         .sweep_done        (sweep_done),
+        .fence_done        (fence_done),
         .end_pass_valid    (end_pass_valid),
         .end_pass_slot     (end_pass_slot),
         .timestamp         (timestamp),
@@ -353,6 +358,7 @@
         .aw_issue_last     (aw_issue_last),
         .response_valid    (response_valid),
         .response_id       (response_id),
+        .response_error    (response_error),
         .pass_job_valid    (pass_job_valid),
         .pass_job_fence    (pass_job_fence),
         .pass_job_slot     (pass_job_slot),
--- a/rtl/store_scheduler.sv
+++ b/rtl/store_scheduler.sv
@@ -33,8 +33,8 @@
     output logic             end_pass_slot
 );
 
-    // Stepping B0 raises this to 2 with spare gates on the compare
-    localparam logic [3:0] ISSUE_MIN_FREE = 4'd1;
+    // Two free slots in stepping B0, for the crossbar's doubled burst
+    localparam logic [3:0] ISSUE_MIN_FREE = 4'd2;
 
     localparam int TAG_DEPTH = 16;
 
--- a/rtl/write_tracker.sv
+++ b/rtl/write_tracker.sv
@@ -17,6 +17,7 @@
     input  logic              tile_accept_slot,
     output logic [1:0]        slot_free,
     output logic              sweep_done,
+    output logic              fence_done,
 
     // Store scheduler
     input  logic              end_pass_valid,
@@ -34,6 +35,7 @@
     input  logic              aw_issue_last,
     input  logic              response_valid,
     input  logic [5:0]        response_id,
+    input  logic              response_error,
     output logic              pass_job_valid,
     output logic              pass_job_fence,
     output logic              pass_job_slot,
@@ -163,10 +165,7 @@
     logic [IDS-1:0] id_free_next;
     logic           pool_register_valid;
 
-    // Kept for stepping B0, which sets a per-slot error flag from it
-    // verilator lint_off UNUSEDSIGNAL
     (* keep *) logic response_slot;
-    // verilator lint_on UNUSEDSIGNAL
 
     always_ff @(posedge clk) begin
         if (id_take) begin
@@ -349,12 +348,42 @@
                            && end_count[older_slot] == 4'd8 && tile_count[older_slot] == 11'd0;
 
     // ==================================================================
+    // Write error flags
+    // ==================================================================
+
+    // One flag per pass slot, on spare flops of ungated leaves. The error
+    // is delayed a cycle to meet the slot looked up for its ID.
+    logic       response_error_valid;
+    logic [1:0] slot_error;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            response_error_valid <= 1'b0;
+        end else begin
+            response_error_valid <= response_valid & response_error;
+        end
+    end
+
+    for (genvar slot = 0; slot < 2; slot++) begin : g_error
+        always_ff @(posedge clk) begin
+            if (!rst_n || !slot_open[slot]) begin
+                slot_error[slot] <= 1'b0;
+            end else if (response_error_valid && response_slot == 1'(slot)) begin
+                slot_error[slot] <= 1'b1;
+            end
+        end
+    end
+
+    // ==================================================================
     // Pass end
     // ==================================================================
 
     logic readout_done;
     logic clearing;
 
+    // Fence acknowledged
+    assign fence_done = pass_state == PASS_CLEAR_WAIT;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             pass_state <= PASS_IDLE;
@@ -417,10 +446,10 @@
     assign pass_job_slot  = pass_slot;
     assign pass_job_id    = pass_id;
 
-    // Stepping B0 drives this from a spare flop per pass slot
+    // Write error flag of the pass
     logic pass_error;
 
-    assign pass_error   = 1'b0;
+    assign pass_error   = slot_error[pass_slot];
     assign fence_record = {64'd0, 31'd0, pass_error, 28'd0, slot_surface_id[pass_slot],
                            timestamp, slot_fence_value[pass_slot]};
 
