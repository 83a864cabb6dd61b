diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -10,6 +10,7 @@
     input  logic                               scan_en,
 
     input  logic                               start,
+    output logic                               busy,
     output logic                               done,
     output logic                               fail,
     output logic [ADDRESS_BITS-1:0]            fail_address,
@@ -97,6 +98,11 @@
     // Keep the ports away from the engine during scan shift
     assign bist_enable = bist_active && !scan_en;
 
+    // Ask for the clock from the start until the mask has dropped with the
+    // result, and until the local reset pipeline has run out. The mask is
+    // set before the port select and cleared after it.
+    assign busy = start_in || mask || rst_stage1 || rst_clone[3] || rst_delay1 || rst_delay2;
+
     // Step the march, whose state is the access at the next edge
     logic                    active;
     logic                    background;
@@ -115,14 +121,8 @@
     assign slot_read   = active && element != 3'd0 && !phase;
     assign slot_last   = slot_read && background && element == 3'd5 && position == '0;
 
-    // A bank reads and writes in one edge, so only the turn to the down
-    // elements holds the pointer. A single port spends a second edge on the
-    // write of each read-write element.
-    if (PORTS == 2) begin : g_advance_two_port
-        assign advance = !phase;
-    end else begin : g_advance_single_port
-        assign advance = element == 3'd0 || element == 3'd5 || phase;
-    end
+    // Spend a second edge on the write of each read-write element
+    assign advance = element == 3'd0 || element == 3'd5 || phase;
 
     logic                    active_next;
     logic                    background_next;
@@ -151,7 +151,6 @@
             end else if (element != 3'd5) begin
                 element_next  = element + 3'd1;
                 position_next = element >= 3'd2 ? LAST_ADDRESS : '0;
-                phase_next    = PORTS == 2 && element == 3'd2;
             end else if (!background) begin
                 background_next = 1'b1;
                 element_next    = 3'd0;
@@ -180,8 +179,10 @@
 
     // Set the access enables and write data for the next edge. A read of
     // elements 1 to 4 is written back one edge later with the inverse pattern.
+    // A bank's port A also reads the other page's word in every write edge.
     logic next_read;
     logic next_fill;
+    logic next_cross;
     logic write_back;
     logic write_polarity;
     logic read_access;
@@ -197,7 +198,7 @@
             read_access  <= 1'b0;
             write_access <= 1'b0;
         end else begin
-            read_access  <= next_read;
+            read_access  <= next_read || next_cross;
             write_access <= next_fill || write_back;
         end
     end
@@ -225,25 +226,57 @@
     end
 
     // Drive the port pins, with reads on port A and writes on port B of a bank
+    logic [ADDRESS_BITS-1:0] read_address;
+    logic                    read_known;
+    logic                    check_new;
+    logic                    check_cleared;
+
     if (PORTS == 2) begin : g_two_port
         logic [ADDRESS_BITS-1:0] write_address;
+        logic                    read_cross;
+        logic                    cross_visited;
+
+        assign next_cross = active_next && (element_next == 3'd0 || phase_next);
 
         always_ff @(posedge clk) begin
             if (rst_clone[2]) begin
                 write_address <= '0;
+                read_cross    <= 1'b0;
             end else begin
                 write_address <= next_fill ? position_next : position;
+                read_cross    <= next_cross;
             end
         end
 
+        // Read the word of the same column in the other page while port B
+        // writes, so that no read meets the write on one word
+        assign read_address = {position[ADDRESS_BITS-1] ^ read_cross, position[ADDRESS_BITS-2:0]};
+
         assign memory_enable = {write_access, read_access};
         assign write_enable  = {write_access, 1'b0};
         assign read_enable   = {1'b0, read_access};
-        assign address       = {write_address, position};
+        assign address       = {write_address, read_address};
+
+        // Expect the element's new value once the other page's word has been
+        // visited, else its old one. Background 0's fill has nothing to
+        // compare before its word is written, and background 1's fill finds
+        // background 0's last value, which is all zeros.
+        assign cross_visited = position[ADDRESS_BITS-1] ^ down;
+        assign read_known    = !(read_cross && element == 3'd0 && !background && !cross_visited);
+
+        always_ff @(posedge clk) begin
+            if (rst_clone[3]) begin
+                check_new     <= 1'b0;
+                check_cleared <= 1'b0;
+            end else begin
+                check_new     <= read_cross && cross_visited;
+                check_cleared <= read_cross && element == 3'd0 && !cross_visited;
+            end
+        end
 
         // A read and a write never meet on one word
         ports_apart: assert property (@(posedge clk) disable iff (rst_clone[1] !== 1'b0)
-            !(read_access && write_access && position == write_address));
+            !(memory_enable[0] && memory_enable[1] && address[0] == address[1]));
     end else begin : g_single_port
         logic memory_access;
 
@@ -255,6 +288,12 @@
             end
         end
 
+        assign next_cross    = 1'b0;
+        assign read_address  = position;
+        assign read_known    = 1'b1;
+        assign check_new     = 1'b0;
+        assign check_cleared = 1'b0;
+
         assign memory_enable = memory_access;
         assign write_enable  = write_access;
         assign read_enable   = read_access;
@@ -274,9 +313,9 @@
             check_element    <= 3'd0;
             check_background <= 1'b0;
         end else begin
-            check_valid      <= read_access;
+            check_valid      <= read_access && read_known;
             check_last       <= slot_last;
-            check_address    <= position;
+            check_address    <= read_address;
             check_element    <= element;
             check_background <= background;
         end
@@ -290,13 +329,19 @@
         capture <= read_data;
     end
 
-    // Expect the inverse pattern in elements 2 and 4
+    // Expect the inverse pattern in elements 2 and 4, and for a bank's read
+    // of the other page the value that its word holds at that point
+    logic                    expect_invert;
+    logic                    expect_background;
     logic [ADDRESS_BITS-1:0] compare_address;
     logic [2:0]              compare_element;
     logic                    compare_background;
     logic [1:0]              expect_even_clone;
     logic [1:0]              expect_odd_clone;
 
+    assign expect_invert     = check_new ? check_element[0] : !check_element[0] && !check_cleared;
+    assign expect_background = check_background && !check_cleared;
+
     always_ff @(posedge clk) begin
         if (rst_clone[4]) begin
             compare_valid      <= 1'b0;
@@ -312,8 +357,8 @@
             compare_address    <= check_address;
             compare_element    <= check_element;
             compare_background <= check_background;
-            expect_even_clone  <= {2{!check_element[0] ^ check_background}};
-            expect_odd_clone   <= {2{!check_element[0]}};
+            expect_even_clone  <= {2{expect_invert ^ expect_background}};
+            expect_odd_clone   <= {2{expect_invert}};
         end
     end
 
diff -ruN a/rtl/sram_1p_256x64.sv b/rtl/sram_1p_256x64.sv
--- a/rtl/sram_1p_256x64.sv
+++ b/rtl/sram_1p_256x64.sv
@@ -18,7 +18,7 @@
     output logic        bist_fail_background
 );
 
-    // Memory test engine
+    // Memory test engine, clocked only while it works
     logic        bist_mask;
     logic        bist_enable;
     logic        bist_memory_enable;
@@ -26,16 +26,29 @@
     logic        bist_read_enable;
     logic [7:0]  bist_address;
     logic [63:0] bist_write_data;
+    logic        bist_busy;
+    logic        bist_gate_enable;
+    logic        bist_clk;
+
+    assign bist_gate_enable = bist_start | bist_busy | rst;
+
+    clock_gate u_bist_gate (
+        .clk      (clk),
+        .enable   (bist_gate_enable),
+        .test_en  (scan_en),
+        .gated_clk(bist_clk)
+    );
 
     memory_bist #(
         .PORTS       (1),
         .ADDRESS_BITS(8),
         .DATA_BITS   (64)
     ) u_bist (
-        .clk            (clk),
+        .clk            (bist_clk),
         .rst            (rst),
         .scan_en        (scan_en),
         .start          (bist_start),
+        .busy           (bist_busy),
         .done           (bist_done),
         .fail           (bist_fail),
         .fail_address   (bist_fail_address),
@@ -56,6 +69,19 @@
 
     assign enable = en & ~bist_mask;
 
+    // Check the gate from outside the engine. A request reaches the mask
+    // two edges later, the mask drops at the edge that posts the result, and
+    // the engine's local reset runs four edges past the reset input.
+    gate_closed_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (!bist_start && !$past(bist_start) && !bist_mask && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) &&
+         !$past(rst, 4)) |-> !bist_gate_enable);
+    gate_open_in_test: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (bist_start || $past(bist_start) || bist_mask || $past(rst) || $past(rst, 2) || $past(rst, 3) ||
+         $past(rst, 4)) |-> bist_gate_enable);
+    result_with_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        ($fell(bist_mask) && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) &&
+         !$past(rst, 5)) |-> bist_done);
+
     // Tie the delay select high as the datasheet asks, and clock the BIST
     // inputs from the port clock
     RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
diff -ruN a/rtl/sram_1p_64x64.sv b/rtl/sram_1p_64x64.sv
--- a/rtl/sram_1p_64x64.sv
+++ b/rtl/sram_1p_64x64.sv
@@ -18,7 +18,7 @@
     output logic        bist_fail_background
 );
 
-    // Memory test engine
+    // Memory test engine, clocked only while it works
     logic        bist_mask;
     logic        bist_enable;
     logic        bist_memory_enable;
@@ -26,16 +26,29 @@
     logic        bist_read_enable;
     logic [5:0]  bist_address;
     logic [63:0] bist_write_data;
+    logic        bist_busy;
+    logic        bist_gate_enable;
+    logic        bist_clk;
+
+    assign bist_gate_enable = bist_start | bist_busy | rst;
+
+    clock_gate u_bist_gate (
+        .clk      (clk),
+        .enable   (bist_gate_enable),
+        .test_en  (scan_en),
+        .gated_clk(bist_clk)
+    );
 
     memory_bist #(
         .PORTS       (1),
         .ADDRESS_BITS(6),
         .DATA_BITS   (64)
     ) u_bist (
-        .clk            (clk),
+        .clk            (bist_clk),
         .rst            (rst),
         .scan_en        (scan_en),
         .start          (bist_start),
+        .busy           (bist_busy),
         .done           (bist_done),
         .fail           (bist_fail),
         .fail_address   (bist_fail_address),
@@ -56,6 +69,19 @@
 
     assign enable = en & ~bist_mask;
 
+    // Check the gate from outside the engine. A request reaches the mask
+    // two edges later, the mask drops at the edge that posts the result, and
+    // the engine's local reset runs four edges past the reset input.
+    gate_closed_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (!bist_start && !$past(bist_start) && !bist_mask && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) &&
+         !$past(rst, 4)) |-> !bist_gate_enable);
+    gate_open_in_test: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (bist_start || $past(bist_start) || bist_mask || $past(rst) || $past(rst, 2) || $past(rst, 3) ||
+         $past(rst, 4)) |-> bist_gate_enable);
+    result_with_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        ($fell(bist_mask) && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) &&
+         !$past(rst, 5)) |-> bist_done);
+
     // Tie the delay select high as the datasheet asks, and clock the BIST
     // inputs from the port clock
     RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
diff -ruN a/rtl/sram_2p_256x32.sv b/rtl/sram_2p_256x32.sv
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -19,7 +19,7 @@
     output logic        bist_fail_background
 );
 
-    // Memory test engine
+    // Memory test engine, clocked only while it works
     logic             bist_mask;
     logic             bist_enable;
     logic [1:0]       bist_memory_enable;
@@ -27,16 +27,29 @@
     logic [1:0]       bist_read_enable;
     logic [1:0][7:0]  bist_address;
     logic [31:0]      bist_write_data;
+    logic             bist_busy;
+    logic             bist_gate_enable;
+    logic             bist_clk;
+
+    assign bist_gate_enable = bist_start | bist_busy | rst;
+
+    clock_gate u_bist_gate (
+        .clk      (clk),
+        .enable   (bist_gate_enable),
+        .test_en  (scan_en),
+        .gated_clk(bist_clk)
+    );
 
     memory_bist #(
         .PORTS       (2),
         .ADDRESS_BITS(8),
         .DATA_BITS   (32)
     ) u_bist (
-        .clk            (clk),
+        .clk            (bist_clk),
         .rst            (rst),
         .scan_en        (scan_en),
         .start          (bist_start),
+        .busy           (bist_busy),
         .done           (bist_done),
         .fail           (bist_fail),
         .fail_address   (bist_fail_address),
@@ -59,6 +72,19 @@
     assign a_enable = a_en & ~bist_mask;
     assign b_enable = b_en & ~bist_mask;
 
+    // Check the gate from outside the engine. A request reaches the mask
+    // two edges later, the mask drops at the edge that posts the result, and
+    // the engine's local reset runs four edges past the reset input.
+    gate_closed_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (!bist_start && !$past(bist_start) && !bist_mask && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) &&
+         !$past(rst, 4)) |-> !bist_gate_enable);
+    gate_open_in_test: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (bist_start || $past(bist_start) || bist_mask || $past(rst) || $past(rst, 2) || $past(rst, 3) ||
+         $past(rst, 4)) |-> bist_gate_enable);
+    result_with_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        ($fell(bist_mask) && !$past(rst) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) &&
+         !$past(rst, 5)) |-> bist_done);
+
     // Tie the delay select high as the datasheet asks, and clock the BIST
     // inputs from the port clock
     RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
