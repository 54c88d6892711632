diff -ruN a/rtl/xeng.sv b/rtl/xeng.sv
--- a/rtl/xeng.sv
+++ b/rtl/xeng.sv
@@ -139,6 +139,7 @@
     xeng_coef_port u_coef_port (
         .clk        (clk),
         .rst_n      (rst_sync_n),
+        .test_en    (test_en),
         .req        (coef_req),
         .held_word  (held_word),
         .held_upper (held_upper),
@@ -230,6 +231,7 @@
     xeng_router u_router (
         .clk           (clk),
         .rst_n         (rst_sync_n),
+        .test_en       (test_en),
         .in_valid      (in_valid),
         .in_ready      (in_ready),
         .in_data       (in_data),
@@ -389,6 +391,7 @@
     xeng_collector u_collector (
         .clk       (clk),
         .rst_n     (rst_sync_n),
+        .test_en   (test_en),
         .rdo_valid (chain_valid[4]),
         .rdo_ready (chain_ready[4]),
         .rdo_data  (chain_data[4]),
diff -ruN a/rtl/xeng_coef_port.sv b/rtl/xeng_coef_port.sv
--- a/rtl/xeng_coef_port.sv
+++ b/rtl/xeng_coef_port.sv
@@ -3,6 +3,7 @@
 module xeng_coef_port (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_en,
 
     // Handshake from the hclk side
     input  logic        req,
@@ -45,13 +46,20 @@
     logic        write_q;
     logic [31:0] wdata_q;
 
-    always_ff @(posedge clk) begin
-        if (state == Idle && req_seen) begin
-            word_q  <= held_word;
-            upper_q <= held_upper;
-            write_q <= held_write;
-            wdata_q <= held_wdata;
-        end
+    logic request_clk;
+
+    xpart_clock_gate u_cg_request (
+        .clk       (clk),
+        .enable    (state == Idle && req_seen),
+        .test_en   (test_en),
+        .gated_clk (request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
+        word_q  <= held_word;
+        upper_q <= held_upper;
+        write_q <= held_write;
+        wdata_q <= held_wdata;
     end
 
     // Arbitrate, the evaluator first
@@ -140,10 +148,17 @@
     end
 
     // Return the selected half
-    always_ff @(posedge clk) begin
-        if (state == ReadSecond) begin
-            ack_rdata <= upper_q ? read_data[63:32] : read_data[31:0];
-        end
+    logic return_clk;
+
+    xpart_clock_gate u_cg_return (
+        .clk       (clk),
+        .enable    (state == ReadSecond),
+        .test_en   (test_en),
+        .gated_clk (return_clk)
+    );
+
+    always_ff @(posedge return_clk) begin
+        ack_rdata <= upper_q ? read_data[63:32] : read_data[31:0];
     end
 
     assert property (@(posedge clk) !rst_n || !ack || state == Acknowledged);
diff -ruN a/rtl/xeng_collector.sv b/rtl/xeng_collector.sv
--- a/rtl/xeng_collector.sv
+++ b/rtl/xeng_collector.sv
@@ -3,6 +3,7 @@
 module xeng_collector (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_en,
 
     // End of the readout chain
     input  logic        rdo_valid,
@@ -45,14 +46,32 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (move) begin
-            vis_data <= spare_valid ? spare_data : rdo_data;
-        end
-        if (accept && !move) begin
-            spare_data <= rdo_data;
-            spare_last <= rdo_last;
-        end
+    // Data registers load only with a beat
+    // vis_data holds its last beat while vis_valid is low.
+    logic data_clk;
+    logic spare_clk;
+
+    xpart_clock_gate u_cg_data (
+        .clk       (clk),
+        .enable    (move && (spare_valid || accept)),
+        .test_en   (test_en),
+        .gated_clk (data_clk)
+    );
+
+    xpart_clock_gate u_cg_spare (
+        .clk       (clk),
+        .enable    (accept && !move),
+        .test_en   (test_en),
+        .gated_clk (spare_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+        vis_data <= spare_valid ? spare_data : rdo_data;
+    end
+
+    always_ff @(posedge spare_clk) begin
+        spare_data <= rdo_data;
+        spare_last <= rdo_last;
     end
 
 endmodule
diff -ruN a/rtl/xeng_router.sv b/rtl/xeng_router.sv
--- a/rtl/xeng_router.sv
+++ b/rtl/xeng_router.sv
@@ -3,6 +3,7 @@
 module xeng_router (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_en,
 
     // Sample input
     input  logic        in_valid,
@@ -113,13 +114,35 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (port_move) begin
+    // Word registers load only when a word moves in
+    logic port_word_clk;
+    logic port_spare_clk;
+
+    xpart_clock_gate u_cg_port_word (
+        .clk       (clk),
+        .enable    (port_move && (port_spare_valid || accept)),
+        .test_en   (test_en),
+        .gated_clk (port_word_clk)
+    );
+
+    xpart_clock_gate u_cg_port_spare (
+        .clk       (clk),
+        .enable    (accept && !port_move),
+        .test_en   (test_en),
+        .gated_clk (port_spare_clk)
+    );
+
+    // The port word reaches smp_valid, and loads only with a word, so it has a reset
+    always_ff @(posedge port_word_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            port_word <= '0;
+        end else begin
             port_word <= port_spare_valid ? port_spare : incoming;
         end
-        if (accept && !port_move) begin
-            port_spare <= incoming;
-        end
+    end
+
+    always_ff @(posedge port_spare_clk) begin
+        port_spare <= incoming;
     end
 
     // Router stage and skid
@@ -159,16 +182,33 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (stage_move) begin
-            smp_data  <= stage_next.data & keep_mask;
-            smp_chan  <= stage_next.chan;
-            smp_half  <= stage_next.half;
-            smp_first <= stage_next.first;
-        end
-        if (advance && !stage_move) begin
-            stage_spare <= port_word;
-        end
+    // Sample port registers load only with a word for a partition
+    logic stage_word_clk;
+    logic stage_spare_clk;
+
+    xpart_clock_gate u_cg_stage_word (
+        .clk       (clk),
+        .enable    (stage_move && (stage_spare_valid || advance)),
+        .test_en   (test_en),
+        .gated_clk (stage_word_clk)
+    );
+
+    xpart_clock_gate u_cg_stage_spare (
+        .clk       (clk),
+        .enable    (advance && !stage_move),
+        .test_en   (test_en),
+        .gated_clk (stage_spare_clk)
+    );
+
+    always_ff @(posedge stage_word_clk) begin
+        smp_data  <= stage_next.data & keep_mask;
+        smp_chan  <= stage_next.chan;
+        smp_half  <= stage_next.half;
+        smp_first <= stage_next.first;
+    end
+
+    always_ff @(posedge stage_spare_clk) begin
+        stage_spare <= port_word;
     end
 
     // Report a quiet block boundary
diff -ruN a/rtl/xpart.sv b/rtl/xpart.sv
--- a/rtl/xpart.sv
+++ b/rtl/xpart.sv
@@ -117,6 +117,7 @@
     ) u_fifo (
         .clk       (clk),
         .rst_n     (rst_n),
+        .test_en   (test_en),
         .accept    (1'b1),
         .in_valid  (smp_valid),
         .in_ready  (smp_ready),
@@ -175,8 +176,8 @@
 
     xpart_phase_sets u_sets (
         .clk          (clk),
-        .store_clk    (write_clk),
         .rst_n        (rst_n),
+        .test_en      (test_en),
         .load_valid   (ph_valid),
         .load_addr    (ph_addr),
         .load_data    (ph_data),
@@ -266,6 +267,7 @@
     ) u_array (
         .clk        (array_clk),
         .rst_n      (rst_n),
+        .test_en    (test_en),
         .feed_valid (feed_valid),
         .feed_last  (feed_last),
         .feed_row   (feed_row),
@@ -335,6 +337,7 @@
     xpart_readout u_readout (
         .clk         (clk),
         .rst_n       (rst_n),
+        .test_en     (test_en),
         .upstream    (part_id_q != 2'd0),
         .drain_busy  (drain_busy),
         .drain_bank  (!integrate_bank),
@@ -371,8 +374,8 @@
     logic        ct_enable_q [2];
     logic        ct_write_q  [2];
     logic [8:0]  ct_addr_q   [2];
-    logic [63:0] ct_wdata_q  [2];
-    logic [63:0] ct_mask_q   [2];
+    logic [31:0] ct_wdata_q  [2];
+    logic        ct_upper_q  [2];
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -392,15 +395,37 @@
     always_ff @(posedge clk) begin
         for (int k = 0; k < 2; k++) begin
             if (write_valid && (write_bank == 1'(k))) begin
-                ct_addr_q[k]  <= write_addr;
-                ct_wdata_q[k] <= {rotated, rotated};
-                ct_mask_q[k]  <= write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+                ct_addr_q[k] <= write_addr;
             end else if (read_valid && (read_bank == 1'(k))) begin
                 ct_addr_q[k] <= read_addr;
             end
         end
     end
 
+    // Hold one copy of the write word and the half it goes to
+    // Both halves of the macro take the same word, and the mask only selects the half, so
+    // 33 registers a bank serve where 128 did. They load only on a write to their bank.
+    for (genvar k = 0; k < 2; k++) begin : g_ct_write
+        logic        write_word_clk;
+        logic [31:0] word_q;
+        logic        upper_q;
+
+        xpart_clock_gate u_cg_write_word (
+            .clk       (clk),
+            .enable    (write_valid && (write_bank == 1'(k))),
+            .test_en   (test_en),
+            .gated_clk (write_word_clk)
+        );
+
+        always_ff @(posedge write_word_clk) begin
+            word_q  <= rotated;
+            upper_q <= write_upper;
+        end
+
+        assign ct_wdata_q[k] = word_q;
+        assign ct_upper_q[k] = upper_q;
+    end
+
     logic [63:0] ct0_rdata;
     logic [63:0] ct1_rdata;
 
@@ -409,8 +434,8 @@
         .enable (ct_enable_q[0]),
         .write  (ct_write_q[0]),
         .addr   (ct_addr_q[0]),
-        .wdata  (ct_wdata_q[0]),
-        .wmask  (ct_mask_q[0]),
+        .wdata  ({ct_wdata_q[0], ct_wdata_q[0]}),
+        .wmask  ({{32{ct_upper_q[0]}}, {32{!ct_upper_q[0]}}}),
         .rdata  (ct0_rdata)
     );
 
@@ -419,8 +444,8 @@
         .enable (ct_enable_q[1]),
         .write  (ct_write_q[1]),
         .addr   (ct_addr_q[1]),
-        .wdata  (ct_wdata_q[1]),
-        .wmask  (ct_mask_q[1]),
+        .wdata  ({ct_wdata_q[1], ct_wdata_q[1]}),
+        .wmask  ({{32{ct_upper_q[1]}}, {32{!ct_upper_q[1]}}}),
         .rdata  (ct1_rdata)
     );
 
@@ -462,15 +487,31 @@
                 if (accum_valid) begin
                     acc_addr_q[k] <= accum_addr;
                 end
-                if (accum_write) begin
-                    acc_wdata_q[k] <= accum_wdata;
-                end
             end else if (drain_valid) begin
                 acc_addr_q[k] <= drain_addr;
             end
         end
     end
 
+    // Load the write data only on a write to the integrating bank
+    for (genvar k = 0; k < 2; k++) begin : g_acc_write
+        logic        write_data_clk;
+        logic [63:0] word_q;
+
+        xpart_clock_gate u_cg_write_data (
+            .clk       (clk),
+            .enable    (accum_write && (integrate_bank == 1'(k))),
+            .test_en   (test_en),
+            .gated_clk (write_data_clk)
+        );
+
+        always_ff @(posedge write_data_clk) begin
+            word_q <= accum_wdata;
+        end
+
+        assign acc_wdata_q[k] = word_q;
+    end
+
     logic [63:0] acc0_rdata;
     logic [63:0] acc1_rdata;
 
diff -ruN a/rtl/xpart_array.sv b/rtl/xpart_array.sv
--- a/rtl/xpart_array.sv
+++ b/rtl/xpart_array.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic                               clk,
     input  logic                               rst_n,
+    input  logic                               test_en,
     input  logic                               feed_valid,
     input  logic                               feed_last,
     input  logic [3:0][7:0]                    feed_row,
@@ -108,6 +109,7 @@
             xpart_mac_cell u_cell (
                 .clk           (clk),
                 .rst_n         (rst_n),
+                .test_en       (test_en),
                 .row_in        (row_in),
                 .row_valid_in  (row_valid_in),
                 .row_last_in   (row_last_in),
diff -ruN a/rtl/xpart_in_fifo.sv b/rtl/xpart_in_fifo.sv
--- a/rtl/xpart_in_fifo.sv
+++ b/rtl/xpart_in_fifo.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             test_en,
     input  logic             accept,
     input  logic             in_valid,
     output logic             in_ready,
@@ -50,10 +51,23 @@
     end
 
     // Store
-    always_ff @(posedge clk) begin
-        if (push) begin
-            entry[write_ptr] <= in_data;
+    // Each entry has a clock gate of its own, enabled only for the word that it takes.
+    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
+        logic             entry_clk;
+        logic [WIDTH-1:0] word;
+
+        xpart_clock_gate u_cg_entry (
+            .clk       (clk),
+            .enable    (push && (write_ptr == PTR'(k))),
+            .test_en   (test_en),
+            .gated_clk (entry_clk)
+        );
+
+        always_ff @(posedge entry_clk) begin
+            word <= in_data;
         end
+
+        assign entry[k] = word;
     end
 
     assert property (@(posedge clk) !rst_n || !pop || out_valid);
diff -ruN a/rtl/xpart_mac_cell.sv b/rtl/xpart_mac_cell.sv
--- a/rtl/xpart_mac_cell.sv
+++ b/rtl/xpart_mac_cell.sv
@@ -3,6 +3,7 @@
 module xpart_mac_cell (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_en,
     input  logic [7:0]  row_in,
     input  logic        row_valid_in,
     input  logic        row_last_in,
@@ -86,9 +87,20 @@
     always_ff @(posedge clk) begin
         sum_re_q <= next_re;
         sum_im_q <= next_im;
-        if (product_valid_q && product_last_q) begin
-            result <= {next_im, next_re};
-        end
+    end
+
+    // Clock the result only at the end of a pass
+    logic result_clk;
+
+    xpart_clock_gate u_cg_result (
+        .clk       (clk),
+        .enable    (product_valid_q && product_last_q),
+        .test_en   (test_en),
+        .gated_clk (result_clk)
+    );
+
+    always_ff @(posedge result_clk) begin
+        result <= {next_im, next_re};
     end
 
 endmodule
diff -ruN a/rtl/xpart_phase_sets.sv b/rtl/xpart_phase_sets.sv
--- a/rtl/xpart_phase_sets.sv
+++ b/rtl/xpart_phase_sets.sv
@@ -2,8 +2,8 @@
 
 module xpart_phase_sets (
     input  logic             clk,
-    input  logic             store_clk,
     input  logic             rst_n,
+    input  logic             test_en,
     input  logic             load_valid,
     input  logic [3:0]       load_addr,
     input  logic [31:0]      load_data,
@@ -40,7 +40,17 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Load words are taken only with their valid
+    logic load_clk;
+
+    xpart_clock_gate u_cg_load (
+        .clk       (clk),
+        .enable    (load_valid),
+        .test_en   (test_en),
+        .gated_clk (load_clk)
+    );
+
+    always_ff @(posedge load_clk) begin
         load_addr_q <= load_addr;
         load_data_q <= load_data;
     end
@@ -58,16 +68,30 @@
 
     // Load the idle set
     // Both sets clear to zero phase on reset, so blocks run unrotated until
-    // a set is loaded and applied.
-    always_ff @(posedge store_clk or negedge rst_n) begin
-        if (!rst_n) begin
-            for (int set = 0; set < 2; set++) begin
+    // a set is loaded and applied. Each set is clocked only while it loads.
+    for (genvar set = 0; set < 2; set++) begin : g_set
+        logic        set_clk;
+        logic [31:0] words [16];
+
+        xpart_clock_gate u_cg_set (
+            .clk       (clk),
+            .enable    (load_valid_q && (in_use != 1'(set))),
+            .test_en   (test_en),
+            .gated_clk (set_clk)
+        );
+
+        always_ff @(posedge set_clk or negedge rst_n) begin
+            if (!rst_n) begin
                 for (int input_index = 0; input_index < 16; input_index++) begin
-                    entry[set][input_index] <= '0;
+                    words[input_index] <= '0;
                 end
+            end else begin
+                words[load_addr_q] <= load_data_q;
             end
-        end else if (load_valid_q) begin
-            entry[!in_use][load_addr_q] <= load_data_q;
+        end
+
+        for (genvar input_index = 0; input_index < 16; input_index++) begin : g_word
+            assign entry[set][input_index] = words[input_index];
         end
     end
 
diff -ruN a/rtl/xpart_readout.sv b/rtl/xpart_readout.sv
--- a/rtl/xpart_readout.sv
+++ b/rtl/xpart_readout.sv
@@ -3,6 +3,7 @@
 module xpart_readout (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_en,
     input  logic        upstream,
     input  logic        drain_busy,
     input  logic        drain_bank,
@@ -91,10 +92,23 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (queue_push) begin
-            queue[queue_write] <= {flight_last[2], flight_bank[2] ? bank1_rdata : bank0_rdata};
+    // Each entry loads only on its own write, through a clock gate of its own
+    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
+        logic        entry_clk;
+        logic [64:0] word;
+
+        xpart_clock_gate u_cg_entry (
+            .clk       (clk),
+            .enable    (queue_push && (queue_write == 2'(k))),
+            .test_en   (test_en),
+            .gated_clk (entry_clk)
+        );
+
+        always_ff @(posedge entry_clk) begin
+            word <= {flight_last[2], flight_bank[2] ? bank1_rdata : bank0_rdata};
         end
+
+        assign queue[k] = word;
     end
 
     // Split each word into its real and imaginary beat
@@ -112,13 +126,15 @@
     end
 
     // Upstream beats
-    // Partition 0 has no upstream and holds rdi_ready low.
+    // Partition 0 has no upstream and holds rdi_ready low. Upstream beats can arrive before
+    // this partition drains, so ready, count and pointers stay on the free-running clock.
     xpart_in_fifo #(
         .WIDTH (33),
         .DEPTH (2)
     ) u_upstream (
         .clk       (clk),
         .rst_n     (rst_n),
+        .test_en   (test_en),
         .accept    (upstream),
         .in_valid  (rdi_valid),
         .in_ready  (rdi_ready),
@@ -151,6 +167,7 @@
     ) u_output (
         .clk       (clk),
         .rst_n     (rst_n),
+        .test_en   (test_en),
         .in_valid  (send_valid),
         .in_ready  (send_ready),
         .in_data   (send_entry),
diff -ruN a/rtl/xpart_skid.sv b/rtl/xpart_skid.sv
--- a/rtl/xpart_skid.sv
+++ b/rtl/xpart_skid.sv
@@ -5,6 +5,7 @@
 ) (
     input  logic             clk,
     input  logic             rst_n,
+    input  logic             test_en,
     input  logic             in_valid,
     output logic             in_ready,
     input  logic [WIDTH-1:0] in_data,
@@ -33,14 +34,36 @@
         end
     end
 
-    // Data registers carry no reset
-    always_ff @(posedge clk) begin
-        if (out_ready || !out_valid) begin
+    // Data registers load only when a word moves in
+    // The output register holds its last word while idle. It has a reset, so that its last
+    // bit is known before the first word arrives.
+    logic out_clk;
+    logic spare_clk;
+
+    xpart_clock_gate u_cg_out (
+        .clk       (clk),
+        .enable    ((out_ready || !out_valid) && (spare_valid || in_valid)),
+        .test_en   (test_en),
+        .gated_clk (out_clk)
+    );
+
+    xpart_clock_gate u_cg_spare (
+        .clk       (clk),
+        .enable    (in_valid && in_ready && !(out_ready || !out_valid)),
+        .test_en   (test_en),
+        .gated_clk (spare_clk)
+    );
+
+    always_ff @(posedge out_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            out_data <= '0;
+        end else begin
             out_data <= spare_valid ? spare_data : in_data;
         end
-        if (in_valid && in_ready && !(out_ready || !out_valid)) begin
-            spare_data <= in_data;
-        end
+    end
+
+    always_ff @(posedge spare_clk) begin
+        spare_data <= in_data;
     end
 
 endmodule
