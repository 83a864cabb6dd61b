diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/reset_sync.sv",
     "rtl/sync_2ff.sv",
     "rtl/clock_gate.sv",
+    "rtl/memory_bist.sv",
     "rtl/sram_2p_256x32.sv",
     "rtl/sram_1p_256x64.sv",
     "rtl/sram_1p_64x64.sv",
diff -ruN a/rtl/im2c.sv b/rtl/im2c.sv
--- a/rtl/im2c.sv
+++ b/rtl/im2c.sv
@@ -114,6 +114,14 @@
     logic [5:0]  win_addr;
     logic [63:0] win_wdata, win_rdata;
 
+    // Memory test signals, in the order bank 0, bank 1, history, window
+    logic [3:0]  mbist_start;
+    logic [3:0]  mbist_done;
+    logic [3:0]  mbist_fail;
+    logic [29:0] mbist_fail_address;
+    logic [11:0] mbist_fail_element;
+    logic [3:0]  mbist_fail_background;
+
     // Ring handshake, clk_ring side
     logic        ring_req_toggle;
     logic        ring_req_write;
@@ -224,43 +232,75 @@
 
     // Matrix banks, port A reads and port B writes
     sram_2p_256x32 u_bank0 (
-        .clk    (clk_dsp),
-        .a_en   (bank0_a_en),
-        .a_addr (bank0_a_addr),
-        .a_rdata(bank0_a_rdata),
-        .b_en   (bank0_b_en),
-        .b_addr (bank0_b_addr),
-        .b_wdata(bank0_b_wdata)
+        .clk                 (clk_dsp),
+        .rst                 (rst_dsp),
+        .scan_en             (scan_en),
+        .a_en                (bank0_a_en),
+        .a_addr              (bank0_a_addr),
+        .a_rdata             (bank0_a_rdata),
+        .b_en                (bank0_b_en),
+        .b_addr              (bank0_b_addr),
+        .b_wdata             (bank0_b_wdata),
+        .bist_start          (mbist_start[0]),
+        .bist_done           (mbist_done[0]),
+        .bist_fail           (mbist_fail[0]),
+        .bist_fail_address   (mbist_fail_address[7:0]),
+        .bist_fail_element   (mbist_fail_element[2:0]),
+        .bist_fail_background(mbist_fail_background[0])
     );
 
     sram_2p_256x32 u_bank1 (
-        .clk    (clk_dsp),
-        .a_en   (bank1_a_en),
-        .a_addr (bank1_a_addr),
-        .a_rdata(bank1_a_rdata),
-        .b_en   (bank1_b_en),
-        .b_addr (bank1_b_addr),
-        .b_wdata(bank1_b_wdata)
+        .clk                 (clk_dsp),
+        .rst                 (rst_dsp),
+        .scan_en             (scan_en),
+        .a_en                (bank1_a_en),
+        .a_addr              (bank1_a_addr),
+        .a_rdata             (bank1_a_rdata),
+        .b_en                (bank1_b_en),
+        .b_addr              (bank1_b_addr),
+        .b_wdata             (bank1_b_wdata),
+        .bist_start          (mbist_start[1]),
+        .bist_done           (mbist_done[1]),
+        .bist_fail           (mbist_fail[1]),
+        .bist_fail_address   (mbist_fail_address[15:8]),
+        .bist_fail_element   (mbist_fail_element[5:3]),
+        .bist_fail_background(mbist_fail_background[1])
     );
 
     // Regressor history of the window
     sram_1p_256x64 u_history (
-        .clk  (clk_dsp),
-        .en   (hist_en),
-        .we   (hist_we),
-        .addr (hist_addr),
-        .wdata(hist_wdata),
-        .rdata(hist_rdata)
+        .clk                 (clk_dsp),
+        .rst                 (rst_dsp),
+        .scan_en             (scan_en),
+        .en                  (hist_en),
+        .we                  (hist_we),
+        .addr                (hist_addr),
+        .wdata               (hist_wdata),
+        .rdata               (hist_rdata),
+        .bist_start          (mbist_start[2]),
+        .bist_done           (mbist_done[2]),
+        .bist_fail           (mbist_fail[2]),
+        .bist_fail_address   (mbist_fail_address[23:16]),
+        .bist_fail_element   (mbist_fail_element[8:6]),
+        .bist_fail_background(mbist_fail_background[2])
     );
 
     // Receive and cancelled samples of the window
     sram_1p_64x64 u_rx_window (
-        .clk  (clk_dsp),
-        .en   (win_en),
-        .we   (win_we),
-        .addr (win_addr),
-        .wdata(win_wdata),
-        .rdata(win_rdata)
+        .clk                 (clk_dsp),
+        .rst                 (rst_dsp),
+        .scan_en             (scan_en),
+        .en                  (win_en),
+        .we                  (win_we),
+        .addr                (win_addr),
+        .wdata               (win_wdata),
+        .rdata               (win_rdata),
+        .bist_start          (mbist_start[3]),
+        .bist_done           (mbist_done[3]),
+        .bist_fail           (mbist_fail[3]),
+        .bist_fail_address   (mbist_fail_address[29:24]),
+        .bist_fail_element   (mbist_fail_element[11:9]),
+        .bist_fail_background(mbist_fail_background[3])
     );
 
     // Register file and handshake, clk_dsp side
@@ -298,7 +338,13 @@
         .reg_kern_sel_q (reg_kern_sel_q),
         .reg_kern_index (reg_kern_index),
         .reg_kern_wdata (reg_kern_wdata),
-        .reg_kern_rdata (reg_kern_rdata)
+        .reg_kern_rdata (reg_kern_rdata),
+        .mbist_start    (mbist_start),
+        .mbist_done     (mbist_done),
+        .mbist_fail     (mbist_fail),
+        .mbist_fail_address(mbist_fail_address),
+        .mbist_fail_element(mbist_fail_element),
+        .mbist_fail_background(mbist_fail_background)
     );
 
     // Ring node, clk_ring side
diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -0,0 +1,355 @@
+// Memory test engine
+
+module memory_bist #(
+    parameter int PORTS = 1,
+    parameter int ADDRESS_BITS = 8,
+    parameter int DATA_BITS = 64
+) (
+    input  logic                               clk,
+    input  logic                               rst,
+    input  logic                               scan_en,
+
+    input  logic                               start,
+    output logic                               done,
+    output logic                               fail,
+    output logic [ADDRESS_BITS-1:0]            fail_address,
+    output logic [2:0]                         fail_element,
+    output logic                               fail_background,
+
+    output logic                               mask,
+    output logic                               bist_enable,
+    output logic [PORTS-1:0]                   memory_enable,
+    output logic [PORTS-1:0]                   write_enable,
+    output logic [PORTS-1:0]                   read_enable,
+    output logic [PORTS-1:0][ADDRESS_BITS-1:0] address,
+    output logic [DATA_BITS-1:0]               write_data,
+    input  logic [DATA_BITS-1:0]               read_data
+);
+
+    localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = {ADDRESS_BITS{1'b1}};
+    localparam int HALF = DATA_BITS / 2;
+
+    // Copy the reset locally
+    logic       rst_stage1;
+    logic [4:0] rst_clone;
+    logic       rst_delay1;
+    logic       rst_delay2;
+
+    always_ff @(posedge clk) begin
+        rst_stage1 <= rst;
+        rst_clone  <= {5{rst_stage1}};
+    end
+
+    always_ff @(posedge clk) begin
+        rst_delay1 <= rst_clone[0];
+        rst_delay2 <= rst_delay1;
+    end
+
+    // Take the start and hand the ports over
+    logic start_in;
+    logic start_delay1;
+    logic start_delay2;
+    logic bist_active;
+    logic check_valid;
+    logic check_last;
+    logic compare_valid;
+    logic compare_last;
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[0]) begin
+            start_in     <= 1'b0;
+            start_delay1 <= 1'b0;
+            start_delay2 <= 1'b0;
+        end else begin
+            start_in     <= start;
+            start_delay1 <= start_in;
+            start_delay2 <= start_delay1;
+        end
+    end
+
+    // A reset clears the access enables first, then the port select a cycle
+    // later and the mask a cycle after that, so that no access meets a change
+    // of the macro's BIST select even when the reset lasts a single cycle.
+    always_ff @(posedge clk) begin
+        if (rst_delay1) begin
+            bist_active <= 1'b0;
+        end else if (rst_clone[0]) begin
+            bist_active <= bist_active;
+        end else if (start_delay1) begin
+            bist_active <= 1'b1;
+        end else if (check_valid && check_last) begin
+            bist_active <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst_delay2) begin
+            mask <= 1'b0;
+        end else if (rst_clone[0] || rst_delay1) begin
+            mask <= mask;
+        end else if (start_in) begin
+            mask <= 1'b1;
+        end else if (compare_valid && compare_last) begin
+            mask <= 1'b0;
+        end
+    end
+
+    // Keep the ports away from the engine during scan shift
+    assign bist_enable = bist_active && !scan_en;
+
+    // Step the march, whose state is the access at the next edge
+    logic                    active;
+    logic                    background;
+    logic [2:0]              element;
+    logic [ADDRESS_BITS-1:0] position;
+    logic                    phase;
+
+    logic                    down;
+    logic                    element_end;
+    logic                    slot_read;
+    logic                    slot_last;
+    logic                    advance;
+
+    assign down        = element >= 3'd3;
+    assign element_end = down ? position == '0 : position == LAST_ADDRESS;
+    assign slot_read   = active && element != 3'd0 && !phase;
+    assign slot_last   = slot_read && background && element == 3'd5 && position == '0;
+
+    // A bank reads and writes in one edge, so only the turn to the down
+    // elements holds the pointer. A single port spends a second edge on the
+    // write of each read-write element.
+    if (PORTS == 2) begin : g_advance_two_port
+        assign advance = !phase;
+    end else begin : g_advance_single_port
+        assign advance = element == 3'd0 || element == 3'd5 || phase;
+    end
+
+    logic                    active_next;
+    logic                    background_next;
+    logic [2:0]              element_next;
+    logic [ADDRESS_BITS-1:0] position_next;
+    logic                    phase_next;
+
+    always_comb begin
+        active_next     = active;
+        background_next = background;
+        element_next    = element;
+        position_next   = position;
+        phase_next      = phase;
+        if (start_delay2) begin
+            active_next     = 1'b1;
+            background_next = 1'b0;
+            element_next    = 3'd0;
+            position_next   = '0;
+            phase_next      = 1'b0;
+        end else if (active && !advance) begin
+            phase_next = !phase;
+        end else if (active) begin
+            phase_next = 1'b0;
+            if (!element_end) begin
+                position_next = down ? position - 1'b1 : position + 1'b1;
+            end else if (element != 3'd5) begin
+                element_next  = element + 3'd1;
+                position_next = element >= 3'd2 ? LAST_ADDRESS : '0;
+                phase_next    = PORTS == 2 && element == 3'd2;
+            end else if (!background) begin
+                background_next = 1'b1;
+                element_next    = 3'd0;
+                position_next   = '0;
+            end else begin
+                active_next = 1'b0;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[1]) begin
+            active     <= 1'b0;
+            background <= 1'b0;
+            element    <= 3'd0;
+            position   <= '0;
+            phase      <= 1'b0;
+        end else begin
+            active     <= active_next;
+            background <= background_next;
+            element    <= element_next;
+            position   <= position_next;
+            phase      <= phase_next;
+        end
+    end
+
+    // Set the access enables and write data for the next edge. A read of
+    // elements 1 to 4 is written back one edge later with the inverse pattern.
+    logic next_read;
+    logic next_fill;
+    logic write_back;
+    logic write_polarity;
+    logic read_access;
+    logic write_access;
+
+    assign next_read      = active_next && element_next != 3'd0 && !phase_next;
+    assign next_fill      = active_next && element_next == 3'd0;
+    assign write_back     = slot_read && element != 3'd5;
+    assign write_polarity = write_back && element[0];
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[2]) begin
+            read_access  <= 1'b0;
+            write_access <= 1'b0;
+        end else begin
+            read_access  <= next_read;
+            write_access <= next_fill || write_back;
+        end
+    end
+
+    // Copy each pattern bit once for each half of the word
+    logic [1:0] write_even_clone;
+    logic [1:0] write_odd_clone;
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[2]) begin
+            write_even_clone <= '0;
+            write_odd_clone  <= '0;
+        end else begin
+            write_even_clone <= {2{write_polarity ^ background_next}};
+            write_odd_clone  <= {2{write_polarity}};
+        end
+    end
+
+    for (genvar i = 0; i < DATA_BITS; i++) begin : g_write_bit
+        if (i % 2 == 0) begin : g_even
+            assign write_data[i] = write_even_clone[i / HALF];
+        end else begin : g_odd
+            assign write_data[i] = write_odd_clone[i / HALF];
+        end
+    end
+
+    // Drive the port pins, with reads on port A and writes on port B of a bank
+    if (PORTS == 2) begin : g_two_port
+        logic [ADDRESS_BITS-1:0] write_address;
+
+        always_ff @(posedge clk) begin
+            if (rst_clone[2]) begin
+                write_address <= '0;
+            end else begin
+                write_address <= next_fill ? position_next : position;
+            end
+        end
+
+        assign memory_enable = {write_access, read_access};
+        assign write_enable  = {write_access, 1'b0};
+        assign read_enable   = {1'b0, read_access};
+        assign address       = {write_address, position};
+
+        // A read and a write never meet on one word
+        ports_apart: assert property (@(posedge clk) disable iff (rst_clone[1] !== 1'b0)
+            !(read_access && write_access && position == write_address));
+    end else begin : g_single_port
+        logic memory_access;
+
+        always_ff @(posedge clk) begin
+            if (rst_clone[2]) begin
+                memory_access <= 1'b0;
+            end else begin
+                memory_access <= next_read || next_fill || write_back;
+            end
+        end
+
+        assign memory_enable = memory_access;
+        assign write_enable  = write_access;
+        assign read_enable   = read_access;
+        assign address       = position;
+    end
+
+    // Follow each read to its compare
+    logic [ADDRESS_BITS-1:0] check_address;
+    logic [2:0]              check_element;
+    logic                    check_background;
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[3]) begin
+            check_valid      <= 1'b0;
+            check_last       <= 1'b0;
+            check_address    <= '0;
+            check_element    <= 3'd0;
+            check_background <= 1'b0;
+        end else begin
+            check_valid      <= read_access;
+            check_last       <= slot_last;
+            check_address    <= position;
+            check_element    <= element;
+            check_background <= background;
+        end
+    end
+
+    // Capture the read word. These flops take no reset, because a reset gate
+    // would load the read data net, and they are compared only after a read.
+    logic [DATA_BITS-1:0] capture;
+
+    always_ff @(posedge clk) begin
+        capture <= read_data;
+    end
+
+    // Expect the inverse pattern in elements 2 and 4
+    logic [ADDRESS_BITS-1:0] compare_address;
+    logic [2:0]              compare_element;
+    logic                    compare_background;
+    logic [1:0]              expect_even_clone;
+    logic [1:0]              expect_odd_clone;
+
+    always_ff @(posedge clk) begin
+        if (rst_clone[4]) begin
+            compare_valid      <= 1'b0;
+            compare_last       <= 1'b0;
+            compare_address    <= '0;
+            compare_element    <= 3'd0;
+            compare_background <= 1'b0;
+            expect_even_clone  <= '0;
+            expect_odd_clone   <= '0;
+        end else begin
+            compare_valid      <= check_valid;
+            compare_last       <= check_last;
+            compare_address    <= check_address;
+            compare_element    <= check_element;
+            compare_background <= check_background;
+            expect_even_clone  <= {2{!check_element[0] ^ check_background}};
+            expect_odd_clone   <= {2{!check_element[0]}};
+        end
+    end
+
+    // Compare the captured word
+    logic [DATA_BITS-1:0] difference;
+    logic                 mismatch;
+
+    for (genvar i = 0; i < DATA_BITS; i++) begin : g_compare_bit
+        if (i % 2 == 0) begin : g_even
+            assign difference[i] = capture[i] ^ expect_even_clone[i / HALF];
+        end else begin : g_odd
+            assign difference[i] = capture[i] ^ expect_odd_clone[i / HALF];
+        end
+    end
+
+    assign mismatch = compare_valid && difference != '0;
+
+    // Keep the first failure and the done flag until the next start
+    always_ff @(posedge clk) begin
+        if (rst_clone[0] || start_in) begin
+            done            <= 1'b0;
+            fail            <= 1'b0;
+            fail_address    <= '0;
+            fail_element    <= 3'd0;
+            fail_background <= 1'b0;
+        end else begin
+            if (compare_valid && compare_last) begin
+                done <= 1'b1;
+            end
+            if (mismatch && !fail) begin
+                fail            <= 1'b1;
+                fail_address    <= compare_address;
+                fail_element    <= compare_element;
+                fail_background <= compare_background;
+            end
+        end
+    end
+
+endmodule
diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -41,7 +41,14 @@
     output logic [3:0]  reg_kern_sel_q,
     output logic [4:0]  reg_kern_index,
     output logic [23:0] reg_kern_wdata,
-    input  logic [23:0] reg_kern_rdata
+    input  logic [23:0] reg_kern_rdata,
+
+    output logic [3:0]  mbist_start,
+    input  logic [3:0]  mbist_done,
+    input  logic [3:0]  mbist_fail,
+    input  logic [29:0] mbist_fail_address,
+    input  logic [11:0] mbist_fail_element,
+    input  logic [3:0]  mbist_fail_background
 );
 
     localparam logic [15:0] MIN_INTERVAL = 16'((5 * NUM_TERMS * NUM_TERMS + 15) / 16);
@@ -60,6 +67,10 @@
     localparam logic [7:0] ADDR_REINIT_COUNT    = 8'h0D;
     localparam logic [7:0] ADDR_REJECT_COUNT    = 8'h0E;
     localparam logic [7:0] ADDR_STEP_CYCLES     = 8'h0F;
+    localparam logic [7:0] ADDR_MBIST_CONTROL   = 8'h10;
+    localparam logic [7:0] ADDR_MBIST_STATUS    = 8'h11;
+    localparam logic [7:0] ADDR_MBIST_FAIL_ADDRESS = 8'h12;
+    localparam logic [7:0] ADDR_MBIST_CYCLES    = 8'h13;
 
     // Reset tree, second level one copy per register group
     logic rst_q1;
@@ -76,6 +87,12 @@
     logic rst_q2_clone10;
     logic rst_q2_clone11;
     logic rst_q2_clone12;
+    logic rst_q2_clone13;
+    logic rst_q2_clone14;
+    logic rst_q2_clone15;
+    logic rst_q2_clone16;
+    logic rst_q2_clone17;
+    logic rst_q2_clone18;
 
     always_ff @(posedge clk) begin
         rst_q1         <= rst;
@@ -92,6 +109,12 @@
         rst_q2_clone10 <= rst_q1;
         rst_q2_clone11 <= rst_q1;
         rst_q2_clone12 <= rst_q1;
+        rst_q2_clone13 <= rst_q1;
+        rst_q2_clone14 <= rst_q1;
+        rst_q2_clone15 <= rst_q1;
+        rst_q2_clone16 <= rst_q1;
+        rst_q2_clone17 <= rst_q1;
+        rst_q2_clone18 <= rst_q1;
     end
 
     // Reset state exchange
@@ -201,6 +224,7 @@
     logic wr_init_scale;
     logic wr_reinit_interval;
     logic wr_kernel;
+    logic wr_mbist_control;
 
     always_ff @(posedge clk) begin
         if (rst_q2_clone3 || hs_clear) begin
@@ -222,6 +246,14 @@
         end
     end
 
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone13 || hs_clear) begin
+            wr_mbist_control <= 1'b0;
+        end else begin
+            wr_mbist_control <= acc_store && acc_addr == ADDR_MBIST_CONTROL;
+        end
+    end
+
     logic rd_control;
     logic rd_step_interval;
     logic rd_align_offset;
@@ -240,6 +272,12 @@
     logic rd_step_cycles;
     logic rd_kernel_clone0;
     logic rd_kernel_clone1;
+    logic rd_mbist_control;
+    logic rd_mbist_status_clone0;
+    logic rd_mbist_status_clone1;
+    logic rd_mbist_fail_address_clone0;
+    logic rd_mbist_fail_address_clone1;
+    logic rd_mbist_cycles;
 
     always_ff @(posedge clk) begin
         rd_control           <= acc_addr == ADDR_CONTROL;
@@ -262,6 +300,24 @@
         rd_kernel_clone1     <= kernel_hit;
     end
 
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone13) begin
+            rd_mbist_control             <= 1'b0;
+            rd_mbist_status_clone0       <= 1'b0;
+            rd_mbist_status_clone1       <= 1'b0;
+            rd_mbist_fail_address_clone0 <= 1'b0;
+            rd_mbist_fail_address_clone1 <= 1'b0;
+            rd_mbist_cycles              <= 1'b0;
+        end else begin
+            rd_mbist_control             <= acc_addr == ADDR_MBIST_CONTROL;
+            rd_mbist_status_clone0       <= acc_addr == ADDR_MBIST_STATUS;
+            rd_mbist_status_clone1       <= acc_addr == ADDR_MBIST_STATUS;
+            rd_mbist_fail_address_clone0 <= acc_addr == ADDR_MBIST_FAIL_ADDRESS;
+            rd_mbist_fail_address_clone1 <= acc_addr == ADDR_MBIST_FAIL_ADDRESS;
+            rd_mbist_cycles              <= acc_addr == ADDR_MBIST_CYCLES;
+        end
+    end
+
     // Written fields
     logic        cancel_field;
     logic        adapt_field;
@@ -271,6 +327,8 @@
     logic [5:0]  init_scale_field;
     logic [15:0] reinit_interval_field;
     logic        write_restart;
+    logic        mbist_busy;
+    logic        mbist_finish;
 
     assign write_restart = perform && wr_control && acc_wdata[2];
 
@@ -315,18 +373,20 @@
         end
     end
 
-    // A restart written in a boundary cycle waits for the next boundary
+    // A restart written in a boundary cycle waits for the next boundary. The
+    // end of a memory test requests one too, since the test overwrote the matrix
+    // and the window.
     always_ff @(posedge clk) begin
         if (rst_q2_clone3) begin
             restart_pending <= 1'b0;
-        end else if (write_restart) begin
+        end else if (write_restart || mbist_finish) begin
             restart_pending <= 1'b1;
         end else if (boundary) begin
             restart_pending <= 1'b0;
         end
     end
 
-    // Boundary latch
+    // Boundary latch, with adaptation held off while a memory test runs
     always_ff @(posedge clk) begin
         if (rst_q2_clone3) begin
             cancel_en  <= 1'b1;
@@ -336,7 +396,7 @@
             init_scale <= 6'd8;
         end else if (boundary) begin
             cancel_en  <= cancel_field;
-            adapt_en   <= adapt_field;
+            adapt_en   <= adapt_field && !mbist_busy;
             restart    <= restart_pending;
             dc_shift   <= dc_shift_field;
             init_scale <= init_scale_field;
@@ -367,6 +427,115 @@
     assign reg_kern_wr_en = perform && wr_kernel && idle;
     assign kernel_reject  = perform && wr_kernel && !idle;
 
+    // Accept or refuse a memory test start
+    logic [3:0]  mbist_select;
+    logic [3:0]  mbist_selected;
+    logic [3:0]  mbist_result_valid;
+    logic        mbist_done_flag;
+    logic        mbist_refused;
+    logic [15:0] mbist_cycles;
+    logic        mbist_request;
+    logic        mbist_accept;
+    logic        mbist_all_done;
+
+    assign mbist_request  = perform && wr_mbist_control && acc_wdata[0];
+    assign mbist_accept   = mbist_request && !adapt_field && idle && !mbist_busy && acc_wdata[7:4] != 4'd0;
+
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone14) begin
+            mbist_select <= 4'b1111;
+        end else if (perform && wr_mbist_control) begin
+            mbist_select <= acc_wdata[7:4];
+        end
+    end
+
+    // Request the selected engines' starts for one cycle
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone14) begin
+            mbist_start <= 4'd0;
+        end else begin
+            mbist_start <= mbist_accept ? acc_wdata[7:4] : 4'd0;
+        end
+    end
+
+    // Register the engine results on arrival
+    logic [3:0]  mbist_done_in;
+    logic [3:0]  mbist_fail_in;
+    logic [29:0] mbist_fail_address_in;
+    logic [11:0] mbist_fail_element_in;
+    logic [3:0]  mbist_fail_background_in;
+
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone15) begin
+            mbist_done_in         <= 4'd0;
+            mbist_fail_in         <= 4'd0;
+            mbist_fail_element_in <= 12'd0;
+        end else begin
+            mbist_done_in         <= mbist_done;
+            mbist_fail_in         <= mbist_fail;
+            mbist_fail_element_in <= mbist_fail_element;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone16) begin
+            mbist_fail_background_in     <= 4'd0;
+            mbist_fail_address_in[15:0]  <= 16'd0;
+        end else begin
+            mbist_fail_background_in     <= mbist_fail_background;
+            mbist_fail_address_in[15:0]  <= mbist_fail_address[15:0];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone17) begin
+            mbist_fail_address_in[29:16] <= 14'd0;
+        end else begin
+            mbist_fail_address_in[29:16] <= mbist_fail_address[29:16];
+        end
+    end
+
+    // Ignore the done inputs for three cycles after a start, because they
+    // still show the last test until the engines' clear has come through
+    assign mbist_all_done = &(mbist_done_in | ~mbist_selected) && mbist_cycles[15:2] != 14'd0;
+    assign mbist_finish   = mbist_busy && mbist_all_done;
+
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone14) begin
+            mbist_busy         <= 1'b0;
+            mbist_done_flag    <= 1'b0;
+            mbist_refused      <= 1'b0;
+            mbist_selected     <= 4'd0;
+            mbist_result_valid <= 4'd0;
+        end else if (mbist_accept) begin
+            mbist_busy         <= 1'b1;
+            mbist_done_flag    <= 1'b0;
+            mbist_refused      <= 1'b0;
+            mbist_selected     <= acc_wdata[7:4];
+            mbist_result_valid <= 4'd0;
+        end else begin
+            if (mbist_request) begin
+                mbist_refused <= 1'b1;
+            end
+            if (mbist_finish) begin
+                mbist_busy         <= 1'b0;
+                mbist_done_flag    <= 1'b1;
+                mbist_result_valid <= mbist_selected;
+            end
+        end
+    end
+
+    // Count the test length from the accepted start and hold it at the end
+    always_ff @(posedge clk) begin
+        if (rst_q2_clone18) begin
+            mbist_cycles <= 16'd0;
+        end else if (mbist_accept) begin
+            mbist_cycles <= 16'd1;
+        end else if (mbist_busy && !mbist_all_done) begin
+            mbist_cycles <= mbist_cycles + 16'd1;
+        end
+    end
+
     // Event counters, saturating
     logic [15:0] slip_count;
     logic [15:0] skip_count;
@@ -458,6 +627,16 @@
         read_value[15:0] = read_value[15:0] | ({16{rd_step_cycles}} & step_cycles);
         read_value[15:0] = read_value[15:0] | ({16{rd_kernel_clone0}} & reg_kern_rdata[15:0]);
         read_value[31:16] = read_value[31:16] | ({16{rd_kernel_clone1}} & {{8{reg_kern_rdata[23]}}, reg_kern_rdata[23:16]});
+        read_value[7:4] = read_value[7:4] | ({4{rd_mbist_control}} & mbist_select);
+        read_value[2:0] = read_value[2:0] | ({3{rd_mbist_status_clone0}} & {mbist_refused, mbist_done_flag, mbist_busy});
+        read_value[7:4] = read_value[7:4] | ({4{rd_mbist_status_clone0}} & mbist_fail_in & mbist_result_valid);
+        for (int k = 0; k < 4; k++) begin
+            read_value[8+4*k +: 4] = read_value[8+4*k +: 4]
+                | ({4{rd_mbist_status_clone1 && mbist_result_valid[k]}} & {mbist_fail_background_in[k], mbist_fail_element_in[3*k +: 3]});
+        end
+        read_value[15:0] = read_value[15:0] | ({16{rd_mbist_fail_address_clone0}} & mbist_fail_address_in[15:0] & {{8{mbist_result_valid[1]}}, {8{mbist_result_valid[0]}}});
+        read_value[29:16] = read_value[29:16] | ({14{rd_mbist_fail_address_clone1}} & mbist_fail_address_in[29:16] & {{6{mbist_result_valid[3]}}, {8{mbist_result_valid[2]}}});
+        read_value[15:0] = read_value[15:0] | ({16{rd_mbist_cycles && mbist_done_flag}} & mbist_cycles);
     end
 
     // Acknowledge with the read data; both hold until the next access
diff -ruN a/rtl/sram_1p_256x64.sv b/rtl/sram_1p_256x64.sv
--- a/rtl/sram_1p_256x64.sv
+++ b/rtl/sram_1p_256x64.sv
@@ -2,32 +2,80 @@
 
 module sram_1p_256x64 (
     input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
     input  logic        en,
     input  logic        we,
     input  logic [7:0]  addr,
     input  logic [63:0] wdata,
-    output logic [63:0] rdata
+    output logic [63:0] rdata,
+
+    input  logic        bist_start,
+    output logic        bist_done,
+    output logic        bist_fail,
+    output logic [7:0]  bist_fail_address,
+    output logic [2:0]  bist_fail_element,
+    output logic        bist_fail_background
 );
 
-    // Delay select high and BIST off as the datasheet asks
+    // Memory test engine
+    logic        bist_mask;
+    logic        bist_enable;
+    logic        bist_memory_enable;
+    logic        bist_write_enable;
+    logic        bist_read_enable;
+    logic [7:0]  bist_address;
+    logic [63:0] bist_write_data;
+
+    memory_bist #(
+        .PORTS       (1),
+        .ADDRESS_BITS(8),
+        .DATA_BITS   (64)
+    ) u_bist (
+        .clk            (clk),
+        .rst            (rst),
+        .scan_en        (scan_en),
+        .start          (bist_start),
+        .done           (bist_done),
+        .fail           (bist_fail),
+        .fail_address   (bist_fail_address),
+        .fail_element   (bist_fail_element),
+        .fail_background(bist_fail_background),
+        .mask           (bist_mask),
+        .bist_enable    (bist_enable),
+        .memory_enable  (bist_memory_enable),
+        .write_enable   (bist_write_enable),
+        .read_enable    (bist_read_enable),
+        .address        (bist_address),
+        .write_data     (bist_write_data),
+        .read_data      (rdata)
+    );
+
+    // Hold the functional enables off while the test owns the port
+    logic enable;
+
+    assign enable = en & ~bist_mask;
+
+    // Tie the delay select high as the datasheet asks, and clock the BIST
+    // inputs from the port clock
     RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
         .A_CLK      (clk),
-        .A_MEN      (en),
-        .A_WEN      (en & we),
-        .A_REN      (en & ~we),
+        .A_MEN      (enable),
+        .A_WEN      (enable & we),
+        .A_REN      (enable & ~we),
         .A_ADDR     (addr),
         .A_DIN      (wdata),
         .A_DLY      (1'b1),
         .A_DOUT     (rdata),
         .A_BM       ({64{1'b1}}),
-        .A_BIST_CLK (1'b0),
-        .A_BIST_EN  (1'b0),
-        .A_BIST_MEN (1'b0),
-        .A_BIST_WEN (1'b0),
-        .A_BIST_REN (1'b0),
-        .A_BIST_ADDR(8'd0),
-        .A_BIST_DIN (64'd0),
-        .A_BIST_BM  (64'd0)
+        .A_BIST_CLK (clk),
+        .A_BIST_EN  (bist_enable),
+        .A_BIST_MEN (bist_memory_enable),
+        .A_BIST_WEN (bist_write_enable),
+        .A_BIST_REN (bist_read_enable),
+        .A_BIST_ADDR(bist_address),
+        .A_BIST_DIN (bist_write_data),
+        .A_BIST_BM  ({64{1'b1}})
     );
 
 endmodule
diff -ruN a/rtl/sram_1p_64x64.sv b/rtl/sram_1p_64x64.sv
--- a/rtl/sram_1p_64x64.sv
+++ b/rtl/sram_1p_64x64.sv
@@ -2,32 +2,80 @@
 
 module sram_1p_64x64 (
     input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
     input  logic        en,
     input  logic        we,
     input  logic [5:0]  addr,
     input  logic [63:0] wdata,
-    output logic [63:0] rdata
+    output logic [63:0] rdata,
+
+    input  logic        bist_start,
+    output logic        bist_done,
+    output logic        bist_fail,
+    output logic [5:0]  bist_fail_address,
+    output logic [2:0]  bist_fail_element,
+    output logic        bist_fail_background
 );
 
-    // Delay select high and BIST off as the datasheet asks
+    // Memory test engine
+    logic        bist_mask;
+    logic        bist_enable;
+    logic        bist_memory_enable;
+    logic        bist_write_enable;
+    logic        bist_read_enable;
+    logic [5:0]  bist_address;
+    logic [63:0] bist_write_data;
+
+    memory_bist #(
+        .PORTS       (1),
+        .ADDRESS_BITS(6),
+        .DATA_BITS   (64)
+    ) u_bist (
+        .clk            (clk),
+        .rst            (rst),
+        .scan_en        (scan_en),
+        .start          (bist_start),
+        .done           (bist_done),
+        .fail           (bist_fail),
+        .fail_address   (bist_fail_address),
+        .fail_element   (bist_fail_element),
+        .fail_background(bist_fail_background),
+        .mask           (bist_mask),
+        .bist_enable    (bist_enable),
+        .memory_enable  (bist_memory_enable),
+        .write_enable   (bist_write_enable),
+        .read_enable    (bist_read_enable),
+        .address        (bist_address),
+        .write_data     (bist_write_data),
+        .read_data      (rdata)
+    );
+
+    // Hold the functional enables off while the test owns the port
+    logic enable;
+
+    assign enable = en & ~bist_mask;
+
+    // Tie the delay select high as the datasheet asks, and clock the BIST
+    // inputs from the port clock
     RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
         .A_CLK      (clk),
-        .A_MEN      (en),
-        .A_WEN      (en & we),
-        .A_REN      (en & ~we),
+        .A_MEN      (enable),
+        .A_WEN      (enable & we),
+        .A_REN      (enable & ~we),
         .A_ADDR     (addr),
         .A_DIN      (wdata),
         .A_DLY      (1'b1),
         .A_DOUT     (rdata),
         .A_BM       ({64{1'b1}}),
-        .A_BIST_CLK (1'b0),
-        .A_BIST_EN  (1'b0),
-        .A_BIST_MEN (1'b0),
-        .A_BIST_WEN (1'b0),
-        .A_BIST_REN (1'b0),
-        .A_BIST_ADDR(6'd0),
-        .A_BIST_DIN (64'd0),
-        .A_BIST_BM  (64'd0)
+        .A_BIST_CLK (clk),
+        .A_BIST_EN  (bist_enable),
+        .A_BIST_MEN (bist_memory_enable),
+        .A_BIST_WEN (bist_write_enable),
+        .A_BIST_REN (bist_read_enable),
+        .A_BIST_ADDR(bist_address),
+        .A_BIST_DIN (bist_write_data),
+        .A_BIST_BM  ({64{1'b1}})
     );
 
 endmodule
diff -ruN a/rtl/sram_2p_256x32.sv b/rtl/sram_2p_256x32.sv
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -2,50 +2,100 @@
 
 module sram_2p_256x32 (
     input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
     input  logic        a_en,
     input  logic [7:0]  a_addr,
     output logic [31:0] a_rdata,
     input  logic        b_en,
     input  logic [7:0]  b_addr,
-    input  logic [31:0] b_wdata
+    input  logic [31:0] b_wdata,
+
+    input  logic        bist_start,
+    output logic        bist_done,
+    output logic        bist_fail,
+    output logic [7:0]  bist_fail_address,
+    output logic [2:0]  bist_fail_element,
+    output logic        bist_fail_background
 );
 
-    // Port A reads, port B writes; delay select high and BIST off as the datasheet asks
+    // Memory test engine
+    logic             bist_mask;
+    logic             bist_enable;
+    logic [1:0]       bist_memory_enable;
+    logic [1:0]       bist_write_enable;
+    logic [1:0]       bist_read_enable;
+    logic [1:0][7:0]  bist_address;
+    logic [31:0]      bist_write_data;
+
+    memory_bist #(
+        .PORTS       (2),
+        .ADDRESS_BITS(8),
+        .DATA_BITS   (32)
+    ) u_bist (
+        .clk            (clk),
+        .rst            (rst),
+        .scan_en        (scan_en),
+        .start          (bist_start),
+        .done           (bist_done),
+        .fail           (bist_fail),
+        .fail_address   (bist_fail_address),
+        .fail_element   (bist_fail_element),
+        .fail_background(bist_fail_background),
+        .mask           (bist_mask),
+        .bist_enable    (bist_enable),
+        .memory_enable  (bist_memory_enable),
+        .write_enable   (bist_write_enable),
+        .read_enable    (bist_read_enable),
+        .address        (bist_address),
+        .write_data     (bist_write_data),
+        .read_data      (a_rdata)
+    );
+
+    // Hold the functional enables off while the test owns the ports
+    logic a_enable;
+    logic b_enable;
+
+    assign a_enable = a_en & ~bist_mask;
+    assign b_enable = b_en & ~bist_mask;
+
+    // Tie the delay select high as the datasheet asks, and clock the BIST
+    // inputs from the port clock
     RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
         .A_CLK      (clk),
-        .A_MEN      (a_en),
+        .A_MEN      (a_enable),
         .A_WEN      (1'b0),
-        .A_REN      (a_en),
+        .A_REN      (a_enable),
         .A_ADDR     (a_addr),
         .A_DIN      (32'd0),
         .A_DLY      (1'b1),
         .A_DOUT     (a_rdata),
         .A_BM       (32'd0),
-        .A_BIST_CLK (1'b0),
-        .A_BIST_EN  (1'b0),
-        .A_BIST_MEN (1'b0),
-        .A_BIST_WEN (1'b0),
-        .A_BIST_REN (1'b0),
-        .A_BIST_ADDR(8'd0),
+        .A_BIST_CLK (clk),
+        .A_BIST_EN  (bist_enable),
+        .A_BIST_MEN (bist_memory_enable[0]),
+        .A_BIST_WEN (bist_write_enable[0]),
+        .A_BIST_REN (bist_read_enable[0]),
+        .A_BIST_ADDR(bist_address[0]),
         .A_BIST_DIN (32'd0),
-        .A_BIST_BM  (32'd0),
+        .A_BIST_BM  ({32{1'b1}}),
         .B_CLK      (clk),
-        .B_MEN      (b_en),
-        .B_WEN      (b_en),
+        .B_MEN      (b_enable),
+        .B_WEN      (b_enable),
         .B_REN      (1'b0),
         .B_ADDR     (b_addr),
         .B_DIN      (b_wdata),
         .B_DLY      (1'b1),
         .B_DOUT     (),
         .B_BM       ({32{1'b1}}),
-        .B_BIST_CLK (1'b0),
-        .B_BIST_EN  (1'b0),
-        .B_BIST_MEN (1'b0),
-        .B_BIST_WEN (1'b0),
-        .B_BIST_REN (1'b0),
-        .B_BIST_ADDR(8'd0),
-        .B_BIST_DIN (32'd0),
-        .B_BIST_BM  (32'd0)
+        .B_BIST_CLK (clk),
+        .B_BIST_EN  (bist_enable),
+        .B_BIST_MEN (bist_memory_enable[1]),
+        .B_BIST_WEN (bist_write_enable[1]),
+        .B_BIST_REN (bist_read_enable[1]),
+        .B_BIST_ADDR(bist_address[1]),
+        .B_BIST_DIN (bist_write_data),
+        .B_BIST_BM  ({32{1'b1}})
     );
 
 endmodule
