// Register ring node

module ring_node #(
    parameter int NODE_ID = 5
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  ring_in,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out,
    output logic        ring_out_frame,

    output logic        req_toggle,
    output logic        req_write,
    output logic [7:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata,

    input  logic        dsp_in_reset,
    output logic        ring_in_reset
);

    localparam int RING_DELAY = 14;
    localparam int LINE_COPIES = RING_DELAY / 2;

    // Reset copies, two line stages each
    logic [LINE_COPIES-1:0] rst_line_clone;
    logic                   rst_ctrl_clone0;
    logic                   rst_ctrl_clone1;

    always_ff @(posedge clk) begin
        rst_line_clone  <= {LINE_COPIES{rst}};
        rst_ctrl_clone0 <= rst;
        rst_ctrl_clone1 <= rst;
    end

    // Reset state exchange
    logic dsp_reset_seen;
    logic hs_clear;
    logic ready;

    sync_2ff u_sync_dsp_in_reset (
        .clk(clk),
        .rst(1'b0),
        .d  (dsp_in_reset),
        .q  (dsp_reset_seen)
    );

    // The DSP side waits for this echo of its own reset before it leaves
    always_ff @(posedge clk) begin
        ring_in_reset <= rst || dsp_reset_seen;
    end

    // Clear the handshake one cycle after the reset state rises, so that the
    // DSP side has stopped sampling before the request toggle falls. Release
    // it together with the reset state.
    always_ff @(posedge clk) begin
        hs_clear <= ring_in_reset && (rst || dsp_reset_seen);
    end

    assign ready = !dsp_reset_seen && !hs_clear;

    // Acknowledge
    logic ack_seen;
    logic ack_match;

    sync_2ff u_sync_ack_toggle (
        .clk(clk),
        .rst(hs_clear),
        .d  (ack_toggle),
        .q  (ack_seen)
    );

    assign ack_match = ack_seen == req_toggle;

    // Delay line
    logic [7:0]           line_byte [RING_DELAY];
    logic [RING_DELAY-1:0] line_frame;

    // Stage 0 has no reset: a byte sampled at the first edge out of reset
    // still reaches the output
    always_ff @(posedge clk) begin
        line_byte[0]  <= ring_in;
        line_frame[0] <= ring_in_frame;
    end

    for (genvar stage = 1; stage < RING_DELAY - 1; stage++) begin : g_line
        always_ff @(posedge clk) begin
            if (rst_line_clone[stage / 2]) begin
                line_byte[stage]  <= '0;
                line_frame[stage] <= 1'b0;
            end else begin
                line_byte[stage]  <= line_byte[stage - 1];
                line_frame[stage] <= line_frame[stage - 1];
            end
        end
    end

    // Frame position of the incoming byte
    logic [2:0] in_count;
    logic       armed;

    always_ff @(posedge clk) begin
        if (rst || !ring_in_frame) begin
            in_count <= '0;
        end else if (in_count == 3'd5) begin
            in_count <= '0;
        end else begin
            in_count <= in_count + 3'd1;
        end
    end

    // Decode only after the frame signal was seen low out of reset
    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (!ring_in_frame) begin
            armed <= 1'b1;
        end
    end

    // Incoming frames for this node
    logic mine_header;
    logic rx_mine;
    logic rx_write;
    logic rx_seq;
    logic short_frame;
    logic accept;
    logic new_read;
    logic new_write;

    assign mine_header = armed && ring_in_frame && in_count == 3'd0
                      && ring_in[5:0] == 6'(NODE_ID) && !ring_in[6];
    assign short_frame = rx_mine && !ring_in_frame;
    assign accept      = rx_mine && ring_in_frame && in_count == 3'd5;
    assign new_read    = rx_mine && ring_in_frame && in_count == 3'd1 && !rx_write;
    assign new_write   = accept && rx_write;

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone0) begin
            rx_mine <= 1'b0;
        end else if (mine_header) begin
            rx_mine <= 1'b1;
        end else if (short_frame || accept) begin
            rx_mine <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (mine_header) begin
            rx_write <= ring_in[7];
        end
    end

    // One sequence bit per accepted frame, so results meet their own header
    always_ff @(posedge clk) begin
        if (rst_ctrl_clone0) begin
            rx_seq <= 1'b0;
        end else if (accept) begin
            rx_seq <= !rx_seq;
        end
    end

    // Accepted headers, marked from stage 5 where the header is at acceptance
    logic [RING_DELAY-2:5] tag;

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone0) begin
            tag <= '0;
        end else begin
            tag <= {tag[RING_DELAY-3:5], accept};
        end
    end

    // Departure
    logic       depart;
    logic       tx_seq;
    logic [1:0] done_flag;
    logic       done_now;
    logic       depart_fail;
    logic       complete;
    logic       complete_ok;
    logic       req_busy;
    logic       req_orphan;
    logic       req_seq;

    assign depart      = tag[RING_DELAY-2];
    assign complete_ok = complete && !req_orphan;
    assign done_now    = done_flag[tx_seq] || (complete_ok && req_seq == tx_seq);
    assign depart_fail = depart && !done_now;

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone0) begin
            tx_seq <= 1'b0;
        end else if (depart) begin
            tx_seq <= !tx_seq;
        end
    end

    for (genvar seq = 0; seq < 2; seq++) begin : g_done
        always_ff @(posedge clk) begin
            if (rst_ctrl_clone0) begin
                done_flag[seq] <= 1'b0;
            end else if (depart && tx_seq == 1'(seq)) begin
                done_flag[seq] <= 1'b0;
            end else if (complete_ok && req_seq == 1'(seq)) begin
                done_flag[seq] <= 1'b1;
            end
        end
    end

    // Read data, captured at completion and shifted out behind the address
    logic [31:0] read_data;
    logic        read_full;
    logic [23:0] out_data;
    logic [2:0]  fill;
    logic        read_release;

    assign read_release = fill == 3'd4;

    always_ff @(posedge clk) begin
        if (complete_ok && !req_write) begin
            read_data <= ack_rdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone1) begin
            read_full <= 1'b0;
        end else if (complete_ok && !req_write) begin
            read_full <= 1'b1;
        end else if (read_release) begin
            read_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone1) begin
            fill <= '0;
        end else if (depart && done_now && !line_byte[RING_DELAY-2][7]) begin
            fill <= 3'd5;
        end else if (fill != 3'd0) begin
            fill <= fill - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (read_release) begin
            out_data <= read_data[23:0];
        end else if (fill != 3'd0) begin
            out_data <= {out_data[15:0], 8'h00};
        end
    end

    // Last stage: done bit and read data
    always_ff @(posedge clk) begin
        if (rst_line_clone[LINE_COPIES-1]) begin
            line_byte[RING_DELAY-1]  <= '0;
            line_frame[RING_DELAY-1] <= 1'b0;
        end else begin
            line_frame[RING_DELAY-1] <= line_frame[RING_DELAY-2];
            if (depart) begin
                line_byte[RING_DELAY-1] <= line_byte[RING_DELAY-2] | {1'b0, done_now, 6'd0};
            end else if (read_release) begin
                line_byte[RING_DELAY-1] <= read_data[31:24];
            end else if (fill != 3'd0 && fill != 3'd5) begin
                line_byte[RING_DELAY-1] <= out_data[23:16];
            end else begin
                line_byte[RING_DELAY-1] <= line_byte[RING_DELAY-2];
            end
        end
    end

    assign ring_out       = line_byte[RING_DELAY-1];
    assign ring_out_frame = line_frame[RING_DELAY-1];

    // Request slot
    logic read_accepted;
    logic read_blocked;
    logic slot_free;
    logic drop;
    logic req_cancel;
    logic load_queue;
    logic load_new;
    logic load;
    logic queued;
    logic queued_write;
    logic queued_seq;
    logic [7:0] queued_addr;
    logic [31:0] queued_wdata;
    logic queue_cancel;
    logic enqueue;
    logic [7:0] new_addr;
    logic [31:0] new_wdata;

    // A read completes only once its frame is accepted and the read data
    // register is free
    assign read_accepted = !(rx_mine && rx_seq == req_seq);
    assign read_blocked  = !req_write && (!read_accepted || (read_full && !read_release));
    assign complete      = req_busy && ack_match && !hs_clear && (req_orphan || !read_blocked);
    assign drop          = req_busy && hs_clear;

    // Cancel work of a frame that leaves without done or turns out short
    assign req_cancel   = req_busy && ((depart_fail && req_seq == tx_seq)
                                    || (short_frame && req_seq == rx_seq));
    assign queue_cancel = queued && ((depart_fail && queued_seq == tx_seq)
                                  || (short_frame && queued_seq == rx_seq));

    // Take no request while the DSP side is out of reach, and send each one
    // as it is loaded. A request sent later, at the recovery, could complete
    // after its frame has left without the done bit.
    assign slot_free  = !req_busy || complete;
    assign load_new   = (new_read || new_write) && ready && slot_free && (!queued || queue_cancel);
    assign load_queue = queued && ready && !queue_cancel && slot_free && !load_new;
    assign load       = load_queue || load_new;
    assign enqueue    = (new_read || new_write) && ready && !load_new;

    // Write fields from the line, where bytes 1 to 4 are at this point
    assign new_addr  = new_write ? line_byte[3] : ring_in;
    assign new_wdata = {line_byte[2], line_byte[1], line_byte[0], ring_in};

    always_ff @(posedge clk) begin
        if (load_queue) begin
            req_write <= queued_write;
            req_addr  <= queued_addr;
            req_wdata <= queued_wdata;
            req_seq   <= queued_seq;
        end else if (load_new) begin
            req_write <= new_write;
            req_addr  <= new_addr;
            req_wdata <= new_wdata;
            req_seq   <= rx_seq;
        end
    end

    always_ff @(posedge clk) begin
        if (hs_clear) begin
            req_toggle <= 1'b0;
        end else if (load) begin
            req_toggle <= !req_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone1) begin
            req_busy <= 1'b0;
        end else if (load) begin
            req_busy <= 1'b1;
        end else if (complete || drop) begin
            req_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ctrl_clone1) begin
            req_orphan <= 1'b0;
        end else if (load) begin
            req_orphan <= 1'b0;
        end else if (req_cancel) begin
            req_orphan <= 1'b1;
        end
    end

    // One request waits behind the one in flight
    always_ff @(posedge clk) begin
        if (rst_ctrl_clone1) begin
            queued <= 1'b0;
        end else if (enqueue) begin
            queued <= 1'b1;
        end else if (load_queue || queue_cancel || load_new || !ready) begin
            queued <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (enqueue) begin
            queued_write <= new_write;
            queued_addr  <= new_addr;
            queued_wdata <= new_wdata;
            queued_seq   <= rx_seq;
        end
    end

endmodule
