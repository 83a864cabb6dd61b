// Register block

module register_block #(
    parameter int NUM_TERMS = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [7:0]  req_addr,
    // Bits 31:24 of a write reach no register
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,
    input  logic        ring_in_reset,
    output logic        dsp_in_reset,

    input  logic        boundary,
    input  logic        locked,
    input  logic        slip,
    input  logic        step_busy,
    input  logic        holdoff,
    input  logic        skip_event,
    input  logic        reinit_event,
    input  logic [31:0] step_count,
    input  logic [30:0] residual_power,

    output logic        cancel_en,
    output logic        adapt_en,
    output logic        restart,
    output logic [15:0] step_interval,
    output logic [3:0]  align_offset,
    output logic [3:0]  dc_shift,
    output logic [5:0]  init_scale,
    output logic [15:0] reinit_interval,

    output logic        reg_kern_wr_en,
    output logic [3:0]  reg_kern_sel_q,
    output logic [4:0]  reg_kern_index,
    output logic [23:0] reg_kern_wdata,
    input  logic [23:0] reg_kern_rdata
);

    localparam logic [15:0] MIN_INTERVAL = 16'((5 * NUM_TERMS * NUM_TERMS + 15) / 16);

    localparam logic [7:0] ADDR_CONTROL         = 8'h00;
    localparam logic [7:0] ADDR_STEP_INTERVAL   = 8'h01;
    localparam logic [7:0] ADDR_ALIGN_OFFSET    = 8'h02;
    localparam logic [7:0] ADDR_DC_SHIFT        = 8'h03;
    localparam logic [7:0] ADDR_INIT_SCALE      = 8'h04;
    localparam logic [7:0] ADDR_REINIT_INTERVAL = 8'h05;
    localparam logic [7:0] ADDR_STATUS          = 8'h08;
    localparam logic [7:0] ADDR_SLIP_COUNT      = 8'h09;
    localparam logic [7:0] ADDR_SKIP_COUNT      = 8'h0A;
    localparam logic [7:0] ADDR_STEP_COUNT      = 8'h0B;
    localparam logic [7:0] ADDR_RESIDUAL_POWER  = 8'h0C;
    localparam logic [7:0] ADDR_REINIT_COUNT    = 8'h0D;
    localparam logic [7:0] ADDR_REJECT_COUNT    = 8'h0E;
    localparam logic [7:0] ADDR_STEP_CYCLES     = 8'h0F;

    // Reset tree, second level one copy per register group
    logic rst_q1;
    logic rst_q2_clone0;
    logic rst_q2_clone1;
    logic rst_q2_clone2;
    logic rst_q2_clone3;
    logic rst_q2_clone4;
    logic rst_q2_clone5;
    logic rst_q2_clone6;
    logic rst_q2_clone7;
    logic rst_q2_clone8;
    logic rst_q2_clone9;
    logic rst_q2_clone10;
    logic rst_q2_clone11;
    logic rst_q2_clone12;

    always_ff @(posedge clk) begin
        rst_q1         <= rst;
        rst_q2_clone0  <= rst_q1;
        rst_q2_clone1  <= rst_q1;
        rst_q2_clone2  <= rst_q1;
        rst_q2_clone3  <= rst_q1;
        rst_q2_clone4  <= rst_q1;
        rst_q2_clone5  <= rst_q1;
        rst_q2_clone6  <= rst_q1;
        rst_q2_clone7  <= rst_q1;
        rst_q2_clone8  <= rst_q1;
        rst_q2_clone9  <= rst_q1;
        rst_q2_clone10 <= rst_q1;
        rst_q2_clone11 <= rst_q1;
        rst_q2_clone12 <= rst_q1;
    end

    // Reset state exchange
    logic ring_reset_seen;
    logic hs_clear;

    sync_2ff u_sync_ring_in_reset (
        .clk(clk),
        .rst(1'b0),
        .d  (ring_in_reset),
        .q  (ring_reset_seen)
    );

    // Stay in reset towards the ring until the ring echoes it
    always_ff @(posedge clk) begin
        if (rst_q2_clone0) begin
            dsp_in_reset <= 1'b1;
        end else if (ring_reset_seen) begin
            dsp_in_reset <= 1'b0;
        end
    end

    // The own reset does not clear the handshake: the acknowledge may only
    // change once the ring side has stopped looking at it, which the echo shows
    always_ff @(posedge clk) begin
        hs_clear <= ring_reset_seen;
    end

    // Request detection
    logic req_seen;
    logic req_prev;
    logic req_event;

    sync_2ff u_sync_req_toggle (
        .clk(clk),
        .rst(hs_clear),
        .d  (req_toggle),
        .q  (req_seen)
    );

    always_ff @(posedge clk) begin
        if (hs_clear) begin
            req_prev <= 1'b0;
        end else begin
            req_prev <= req_seen;
        end
    end

    assign req_event = req_seen != req_prev && !dsp_in_reset && !hs_clear;

    // Capture the held request
    logic        acc_write;
    logic [7:0]  acc_addr;
    logic [23:0] acc_wdata;
    logic [4:0]  kern_addr;
    logic        kern_sel_q_clone0;
    logic        kern_sel_q_clone1;
    logic        kern_sel_q_clone2;
    logic        kern_sel_q_clone3;

    always_ff @(posedge clk) begin
        if (req_event) begin
            acc_write <= req_write;
            acc_addr  <= req_addr;
            acc_wdata <= req_wdata[23:0];
            kern_addr <= req_addr[4:0];
            kern_sel_q_clone0 <= req_addr[5];
            kern_sel_q_clone1 <= req_addr[5];
            kern_sel_q_clone2 <= req_addr[5];
            kern_sel_q_clone3 <= req_addr[5];
        end
    end

    assign reg_kern_index = kern_addr;
    assign reg_kern_sel_q = {kern_sel_q_clone3, kern_sel_q_clone2, kern_sel_q_clone1, kern_sel_q_clone0};
    assign reg_kern_wdata = acc_wdata;

    // Access steps: capture, decode, perform
    logic acc_go;
    logic dec_go;
    logic perform;

    always_ff @(posedge clk) begin
        if (rst_q2_clone0 || hs_clear) begin
            acc_go <= 1'b0;
            dec_go <= 1'b0;
        end else begin
            acc_go <= req_event;
            dec_go <= acc_go;
        end
    end

    // An access meeting the first reset cycle is dropped, unacknowledged
    assign perform = dec_go && !rst_q2_clone0;

    // Decode
    logic kernel_hit;
    logic acc_store;

    assign kernel_hit = acc_addr[7:6] == 2'b01 && 32'(acc_addr[4:0]) < NUM_TERMS;
    assign acc_store  = acc_go && acc_write;

    logic wr_control;
    logic wr_step_interval;
    logic wr_align_offset;
    logic wr_dc_shift;
    logic wr_init_scale;
    logic wr_reinit_interval;
    logic wr_kernel;

    always_ff @(posedge clk) begin
        if (rst_q2_clone3 || hs_clear) begin
            wr_control         <= 1'b0;
            wr_step_interval   <= 1'b0;
            wr_align_offset    <= 1'b0;
            wr_dc_shift        <= 1'b0;
            wr_init_scale      <= 1'b0;
            wr_reinit_interval <= 1'b0;
            wr_kernel          <= 1'b0;
        end else begin
            wr_control         <= acc_store && acc_addr == ADDR_CONTROL;
            wr_step_interval   <= acc_store && acc_addr == ADDR_STEP_INTERVAL;
            wr_align_offset    <= acc_store && acc_addr == ADDR_ALIGN_OFFSET;
            wr_dc_shift        <= acc_store && acc_addr == ADDR_DC_SHIFT;
            wr_init_scale      <= acc_store && acc_addr == ADDR_INIT_SCALE;
            wr_reinit_interval <= acc_store && acc_addr == ADDR_REINIT_INTERVAL;
            wr_kernel          <= acc_store && kernel_hit;
        end
    end

    logic rd_control;
    logic rd_step_interval;
    logic rd_align_offset;
    logic rd_dc_shift;
    logic rd_init_scale;
    logic rd_reinit_interval;
    logic rd_status;
    logic rd_slip_count;
    logic rd_skip_count;
    logic rd_step_count_clone0;
    logic rd_step_count_clone1;
    logic rd_residual_clone0;
    logic rd_residual_clone1;
    logic rd_reinit_count;
    logic rd_reject_count;
    logic rd_step_cycles;
    logic rd_kernel_clone0;
    logic rd_kernel_clone1;

    always_ff @(posedge clk) begin
        rd_control           <= acc_addr == ADDR_CONTROL;
        rd_step_interval     <= acc_addr == ADDR_STEP_INTERVAL;
        rd_align_offset      <= acc_addr == ADDR_ALIGN_OFFSET;
        rd_dc_shift          <= acc_addr == ADDR_DC_SHIFT;
        rd_init_scale        <= acc_addr == ADDR_INIT_SCALE;
        rd_reinit_interval   <= acc_addr == ADDR_REINIT_INTERVAL;
        rd_status            <= acc_addr == ADDR_STATUS;
        rd_slip_count        <= acc_addr == ADDR_SLIP_COUNT;
        rd_skip_count        <= acc_addr == ADDR_SKIP_COUNT;
        rd_step_count_clone0 <= acc_addr == ADDR_STEP_COUNT;
        rd_step_count_clone1 <= acc_addr == ADDR_STEP_COUNT;
        rd_residual_clone0   <= acc_addr == ADDR_RESIDUAL_POWER;
        rd_residual_clone1   <= acc_addr == ADDR_RESIDUAL_POWER;
        rd_reinit_count      <= acc_addr == ADDR_REINIT_COUNT;
        rd_reject_count      <= acc_addr == ADDR_REJECT_COUNT;
        rd_step_cycles       <= acc_addr == ADDR_STEP_CYCLES;
        rd_kernel_clone0     <= kernel_hit;
        rd_kernel_clone1     <= kernel_hit;
    end

    // Written fields
    logic        cancel_field;
    logic        adapt_field;
    logic        restart_pending;
    logic [15:0] step_interval_field;
    logic [3:0]  dc_shift_field;
    logic [5:0]  init_scale_field;
    logic [15:0] reinit_interval_field;
    logic        write_restart;

    assign write_restart = perform && wr_control && acc_wdata[2];

    always_ff @(posedge clk) begin
        if (rst_q2_clone12) begin
            cancel_field     <= 1'b1;
            adapt_field      <= 1'b1;
            align_offset     <= 4'd3;
            dc_shift_field   <= 4'd8;
            init_scale_field <= 6'd8;
        end else begin
            if (perform && wr_control) begin
                cancel_field <= acc_wdata[0];
                adapt_field  <= acc_wdata[1];
            end
            if (perform && wr_align_offset) begin
                align_offset <= acc_wdata[3:0];
            end
            if (perform && wr_dc_shift) begin
                dc_shift_field <= acc_wdata[3:0] == 4'd0 ? 4'd1 : acc_wdata[3:0];
            end
            if (perform && wr_init_scale) begin
                init_scale_field <= acc_wdata[5:0];
            end
        end
    end

    // A write below the step budget's interval stores the minimum
    always_ff @(posedge clk) begin
        if (rst_q2_clone1) begin
            step_interval_field <= 16'd80;
        end else if (perform && wr_step_interval) begin
            step_interval_field <= acc_wdata[15:0] < MIN_INTERVAL ? MIN_INTERVAL : acc_wdata[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone2) begin
            reinit_interval_field <= 16'd4096;
        end else if (perform && wr_reinit_interval) begin
            reinit_interval_field <= acc_wdata[15:0];
        end
    end

    // A restart written in a boundary cycle waits for the next boundary
    always_ff @(posedge clk) begin
        if (rst_q2_clone3) begin
            restart_pending <= 1'b0;
        end else if (write_restart) begin
            restart_pending <= 1'b1;
        end else if (boundary) begin
            restart_pending <= 1'b0;
        end
    end

    // Boundary latch
    always_ff @(posedge clk) begin
        if (rst_q2_clone3) begin
            cancel_en  <= 1'b1;
            adapt_en   <= 1'b1;
            restart    <= 1'b0;
            dc_shift   <= 4'd8;
            init_scale <= 6'd8;
        end else if (boundary) begin
            cancel_en  <= cancel_field;
            adapt_en   <= adapt_field;
            restart    <= restart_pending;
            dc_shift   <= dc_shift_field;
            init_scale <= init_scale_field;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone4) begin
            step_interval <= 16'd80;
        end else if (boundary) begin
            step_interval <= step_interval_field;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone5) begin
            reinit_interval <= 16'd4096;
        end else if (boundary) begin
            reinit_interval <= reinit_interval_field;
        end
    end

    // Kernel port, writes only while idle
    logic idle;
    logic kernel_reject;

    assign idle           = !adapt_en && !step_busy;
    assign reg_kern_wr_en = perform && wr_kernel && idle;
    assign kernel_reject  = perform && wr_kernel && !idle;

    // Event counters, saturating
    logic [15:0] slip_count;
    logic [15:0] skip_count;
    logic [15:0] reinit_count;
    logic [15:0] reject_count;

    always_ff @(posedge clk) begin
        if (rst_q2_clone6) begin
            slip_count <= '0;
        end else if (slip && slip_count != 16'hFFFF) begin
            slip_count <= slip_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone7) begin
            skip_count <= '0;
        end else if (skip_event && skip_count != 16'hFFFF) begin
            skip_count <= skip_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone8) begin
            reinit_count <= '0;
        end else if (reinit_event && reinit_count != 16'hFFFF) begin
            reinit_count <= reinit_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone9) begin
            reject_count <= '0;
        end else if (kernel_reject && reject_count != 16'hFFFF) begin
            reject_count <= reject_count + 16'd1;
        end
    end

    // Longest step: busy cycles plus the capture cycle
    logic [15:0] step_timer;
    logic [15:0] step_cycles;
    logic        step_busy_last;

    always_ff @(posedge clk) begin
        if (rst_q2_clone10 || !step_busy) begin
            step_timer <= 16'd1;
        end else if (step_timer != 16'hFFFF) begin
            step_timer <= step_timer + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_q2_clone10) begin
            step_busy_last <= 1'b0;
        end else begin
            step_busy_last <= step_busy;
        end
    end

    // Take the timer only as a step ends
    always_ff @(posedge clk) begin
        if (rst_q2_clone11) begin
            step_cycles <= '0;
        end else if (step_busy_last && !step_busy && step_timer > step_cycles) begin
            step_cycles <= step_timer;
        end
    end

    // Read data
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        read_value[1:0] = read_value[1:0] | ({2{rd_control}} & {adapt_field, cancel_field});
        read_value[15:0] = read_value[15:0] | ({16{rd_step_interval}} & step_interval_field);
        read_value[3:0] = read_value[3:0] | ({4{rd_align_offset}} & align_offset);
        read_value[3:0] = read_value[3:0] | ({4{rd_dc_shift}} & dc_shift_field);
        read_value[5:0] = read_value[5:0] | ({6{rd_init_scale}} & init_scale_field);
        read_value[15:0] = read_value[15:0] | ({16{rd_reinit_interval}} & reinit_interval_field);
        read_value[2:0] = read_value[2:0] | ({3{rd_status}} & {holdoff, idle, locked});
        read_value[15:0] = read_value[15:0] | ({16{rd_slip_count}} & slip_count);
        read_value[15:0] = read_value[15:0] | ({16{rd_skip_count}} & skip_count);
        read_value[15:0] = read_value[15:0] | ({16{rd_step_count_clone0}} & step_count[15:0]);
        read_value[31:16] = read_value[31:16] | ({16{rd_step_count_clone1}} & step_count[31:16]);
        read_value[15:0] = read_value[15:0] | ({16{rd_residual_clone0}} & residual_power[15:0]);
        read_value[30:16] = read_value[30:16] | ({15{rd_residual_clone1}} & residual_power[30:16]);
        read_value[15:0] = read_value[15:0] | ({16{rd_reinit_count}} & reinit_count);
        read_value[15:0] = read_value[15:0] | ({16{rd_reject_count}} & reject_count);
        read_value[15:0] = read_value[15:0] | ({16{rd_step_cycles}} & step_cycles);
        read_value[15:0] = read_value[15:0] | ({16{rd_kernel_clone0}} & reg_kern_rdata[15:0]);
        read_value[31:16] = read_value[31:16] | ({16{rd_kernel_clone1}} & {{8{reg_kern_rdata[23]}}, reg_kern_rdata[23:16]});
    end

    // Acknowledge with the read data; both hold until the next access
    always_ff @(posedge clk) begin
        if (perform) begin
            ack_rdata <= read_value;
        end
    end

    always_ff @(posedge clk) begin
        if (hs_clear) begin
            ack_toggle <= 1'b0;
        end else if (perform) begin
            ack_toggle <= !ack_toggle;
        end
    end

endmodule
