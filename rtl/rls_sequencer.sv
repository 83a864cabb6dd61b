// RLS step sequencer

module rls_sequencer #(
    parameter int NUM_TERMS = 16
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_en,

    input  logic                     boundary,
    input  logic                     restart,
    input  logic signed [5:0]        init_scale,
    input  logic [15:0]              reinit_interval,

    input  logic                     step_start,
    input  logic [16*NUM_TERMS-1:0]  step_x,
    input  logic [15:0]              step_d_i,
    input  logic [15:0]              step_d_q,
    input  logic [15:0]              step_c_i,
    input  logic [15:0]              step_c_q,

    output logic                     px_start,
    output logic [12:0]              px_start_copy,
    output logic                     page,
    output logic                     virtual_page,
    output logic                     downdate,
    output logic signed [5:0]        norm_shift,
    output logic signed [9:0]        exponent,
    output logic [16*NUM_TERMS-1:0]  regressor,
    output logic signed [15:0]       desired_i,
    output logic signed [15:0]       desired_q,

    input  logic                     pivot_skip,
    input  logic                     weights_done,
    input  logic                     lane0_write_ending,
    input  logic                     lane1_write_ending,
    input  logic                     lane0_write_done,
    input  logic                     lane1_write_done,
    input  logic [30:0]              lane0_write_bits,
    input  logic [30:0]              lane1_write_bits,

    output logic                     step_busy,
    output logic                     holdoff,
    output logic                     skip_event,
    output logic                     reinit_event,
    output logic [31:0]              step_count,
    output logic [30:0]              residual_power,

    output logic                     hist_en,
    output logic                     hist_we,
    output logic [7:0]               hist_addr,
    output logic [63:0]              hist_wdata,
    input  logic [63:0]              hist_rdata,
    output logic                     win_en,
    output logic                     win_we,
    output logic [5:0]               win_addr,
    output logic [63:0]              win_wdata,
    input  logic [63:0]              win_rdata
);

    localparam int N = NUM_TERMS;
    localparam int WINDOW = 64;

    // Local reset copies
    logic rst_clone0;
    logic rst_clone1;
    logic rst_clone2;
    logic rst_clone3;

    always_ff @(posedge clk) begin
        rst_clone0 <= rst;
        rst_clone1 <= rst;
        rst_clone2 <= rst;
        rst_clone3 <= rst;
    end

    // Restart, latched at a boundary and taken once, the cycle after it
    logic boundary_seen;
    logic restart_now;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            boundary_seen <= 1'b0;
        end else begin
            boundary_seen <= boundary;
        end
    end

    assign restart_now = boundary_seen && restart;

    // Step phases
    typedef enum logic [2:0] {
        IDLE,
        UPDATE,
        HANDOVER,
        DOWNDATE,
        FINISH
    } phase_t;

    phase_t phase;
    logic   lane0_written;
    logic   lane1_written;
    logic   weights_written;
    logic   half_complete;
    logic   lane0_ended;
    logic   lane1_ended;
    logic   half_ending;

    assign half_complete = (lane0_written || lane0_write_done) && (lane1_written || lane1_write_done) && (weights_written || weights_done);
    assign half_ending = (lane0_ended || lane0_write_ending) && (lane1_ended || lane1_write_ending) && (weights_written || weights_done);

    // Re-initialization state
    logic        init_pending;
    logic        init_restart;
    logic [15:0] since_init;
    logic        reinit;
    logic        run_downdate;

    assign reinit = init_pending || (reinit_interval != 16'd0 && since_init >= reinit_interval);

    // The step ends with its kernel; a boundary may come while the matrix pass drains
    logic busy_last;
    logic step_finished;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            busy_last <= 1'b0;
        end else begin
            busy_last <= step_busy;
        end
    end

    assign step_finished = busy_last && !step_busy;

    // Page state: shared exponent, lead of the current page, page pointer
    logic signed [9:0]  page_exponent;
    logic signed [5:0]  page_lead;
    logic signed [5:0]  shift_next;
    logic signed [5:0]  shift_handover;
    logic signed [5:0]  lead_next;
    logic [30:0]        lead_bits;

    // A 32-bit lead is at most 30, so n never falls below -2 and only the top clamp is built
    function automatic logic signed [5:0] page_shift(input logic signed [5:0] lead);
        logic signed [6:0] full;
        full = 7'sd28 - 7'(lead);
        if (full > 7'sd28) begin
            page_shift = 6'sd28;
        end else begin
            page_shift = full[5:0];
        end
    endfunction

    // Page lead: highest bit of the lanes' bits
    always_comb begin
        lead_bits = lane0_write_bits | lane1_write_bits;
        lead_next = -6'sd1;
        for (int k = 0; k < 31; k++) begin
            if (lead_bits[k]) begin
                lead_next = 6'(k);
            end
        end
    end

    assign shift_next = page_shift(page_lead);
    assign shift_handover = page_shift(lead_next);

    // Step start, held while the last step's matrix pass drains. A capture can
    // come a few cycles early after a re-lock, since its delay from the boundary varies.
    logic start_held;
    logic step_go;

    assign step_go = phase == IDLE && (step_start || start_held);

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            start_held <= 1'b0;
        end else if (step_go) begin
            start_held <= 1'b0;
        end else if (step_start) begin
            start_held <= 1'b1;
        end
    end

    // Step control
    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            phase <= IDLE;
            px_start <= 1'b0;
            step_busy <= 1'b0;
            skip_event <= 1'b0;
            reinit_event <= 1'b0;
            lane0_written <= 1'b0;
            lane1_written <= 1'b0;
            weights_written <= 1'b0;
            lane0_ended <= 1'b0;
            lane1_ended <= 1'b0;
        end else begin
            px_start <= 1'b0;
            skip_event <= 1'b0;
            reinit_event <= 1'b0;
            case (phase)
                IDLE: begin
                    if (step_go) begin
                        phase <= UPDATE;
                        px_start <= 1'b1;
                        step_busy <= 1'b1;
                        reinit_event <= reinit && !init_restart;
                    end
                end
                UPDATE: begin
                    lane0_written <= lane0_written || lane0_write_done;
                    lane1_written <= lane1_written || lane1_write_done;
                    weights_written <= weights_written || weights_done;
                    lane0_ended <= lane0_ended || lane0_write_ending;
                    lane1_ended <= lane1_ended || lane1_write_ending;
                    if (weights_done && !run_downdate) begin
                        step_busy <= 1'b0;
                    end
                    if (pivot_skip) begin
                        phase <= FINISH;
                        step_busy <= 1'b0;
                    end else if (run_downdate && half_ending) begin
                        lane0_ended <= 1'b0;
                        lane1_ended <= 1'b0;
                        phase <= HANDOVER;
                        px_start <= 1'b1;
                    end else if (!run_downdate && half_complete) begin
                        lane0_written <= 1'b0;
                        lane1_written <= 1'b0;
                        weights_written <= 1'b0;
                        lane0_ended <= 1'b0;
                        lane1_ended <= 1'b0;
                        phase <= FINISH;
                    end
                end
                HANDOVER: begin
                    lane0_written <= lane0_written || lane0_write_done;
                    lane1_written <= lane1_written || lane1_write_done;
                    if (half_complete) begin
                        lane0_written <= 1'b0;
                        lane1_written <= 1'b0;
                        weights_written <= 1'b0;
                        phase <= DOWNDATE;
                    end
                end
                DOWNDATE: begin
                    lane0_written <= lane0_written || lane0_write_done;
                    lane1_written <= lane1_written || lane1_write_done;
                    weights_written <= weights_written || weights_done;
                    if (weights_done) begin
                        step_busy <= 1'b0;
                    end
                    if (pivot_skip) begin
                        phase <= FINISH;
                        step_busy <= 1'b0;
                        skip_event <= 1'b1;
                    end else if (half_complete) begin
                        lane0_written <= 1'b0;
                        lane1_written <= 1'b0;
                        weights_written <= 1'b0;
                        phase <= FINISH;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
            if (step_start) begin
                step_busy <= 1'b1;
            end
        end
    end

    // Half-step parameters. At the hand-over the downdate is issued while the
    // update still writes its last elements: the lanes hold their own page and
    // sign, and take the new shift straight from the finished page lead.
    logic handover_start;
    logic handover_shift;
    logic handover_exponent;
    logic signed [5:0] norm_shift_held;

    assign handover_start = phase == UPDATE && !pivot_skip && run_downdate && half_ending;
    assign handover_shift = phase == HANDOVER && half_complete;
    assign norm_shift = handover_shift ? shift_handover : norm_shift_held;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            page <= 1'b0;
        end else if (handover_start || ((phase == UPDATE || phase == DOWNDATE) && !pivot_skip && half_complete)) begin
            page <= !page;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone3) begin
            page_exponent <= '0;
            page_lead <= -6'sd1;
        end else if ((phase == UPDATE || phase == HANDOVER || phase == DOWNDATE) && !pivot_skip && half_complete) begin
            page_exponent <= exponent;
            page_lead <= lead_next;
        end
    end

    // Downdate flag, with one copy per regressor term and per desired sample for the selects
    logic downdate_load;
    logic desired_clone0;
    logic desired_clone1;
    logic desired_clone2;
    logic desired_clone3;

    assign downdate_load = step_go || handover_start;

    // Copies of the pass start for the gain unit's clears; px_start rises
    // exactly on a downdate load
    logic px_start_clone0;
    logic px_start_clone1;
    logic px_start_clone2;
    logic px_start_clone3;
    logic px_start_clone4;
    logic px_start_clone5;
    logic px_start_clone6;
    logic px_start_clone7;
    logic px_start_clone8;
    logic px_start_clone9;
    logic px_start_clone10;
    logic px_start_clone11;
    logic px_start_clone12;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            px_start_clone0 <= 1'b0;
            px_start_clone1 <= 1'b0;
            px_start_clone2 <= 1'b0;
            px_start_clone3 <= 1'b0;
            px_start_clone4 <= 1'b0;
            px_start_clone5 <= 1'b0;
            px_start_clone6 <= 1'b0;
            px_start_clone7 <= 1'b0;
            px_start_clone8 <= 1'b0;
            px_start_clone9 <= 1'b0;
            px_start_clone10 <= 1'b0;
            px_start_clone11 <= 1'b0;
            px_start_clone12 <= 1'b0;
        end else begin
            px_start_clone0 <= downdate_load;
            px_start_clone1 <= downdate_load;
            px_start_clone2 <= downdate_load;
            px_start_clone3 <= downdate_load;
            px_start_clone4 <= downdate_load;
            px_start_clone5 <= downdate_load;
            px_start_clone6 <= downdate_load;
            px_start_clone7 <= downdate_load;
            px_start_clone8 <= downdate_load;
            px_start_clone9 <= downdate_load;
            px_start_clone10 <= downdate_load;
            px_start_clone11 <= downdate_load;
            px_start_clone12 <= downdate_load;
        end
    end

    assign px_start_copy = {px_start_clone12, px_start_clone11, px_start_clone10, px_start_clone9, px_start_clone8,
                            px_start_clone7, px_start_clone6, px_start_clone5, px_start_clone4, px_start_clone3,
                            px_start_clone2, px_start_clone1, px_start_clone0};

    always_ff @(posedge clk) begin
        if (downdate_load) begin
            downdate <= handover_start;
            desired_clone0 <= handover_start;
            desired_clone1 <= handover_start;
            desired_clone2 <= handover_start;
            desired_clone3 <= handover_start;
        end
    end

    always_ff @(posedge clk) begin
        if (step_go) begin
            virtual_page <= reinit;
            if (reinit) begin
                norm_shift_held <= '0;
                exponent <= 10'(init_scale) - 10'sd28;
            end else begin
                norm_shift_held <= shift_next;
                exponent <= page_exponent - 10'(shift_next);
            end
        end else if (handover_start) begin
            virtual_page <= 1'b0;
        end else if (handover_shift) begin
            norm_shift_held <= shift_handover;
        end else if (handover_exponent) begin
            exponent <= exponent - 10'(norm_shift_held);
        end
    end

    // The downdate's exponent follows a cycle after its shift, long before alpha needs it
    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            handover_exponent <= 1'b0;
        end else begin
            handover_exponent <= handover_shift;
        end
    end

    // Re-initialization and hold-off
    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            init_pending <= 1'b1;
            init_restart <= 1'b1;
            since_init <= '0;
            run_downdate <= 1'b0;
        end else if (restart_now) begin
            init_pending <= 1'b1;
            init_restart <= 1'b1;
            since_init <= '0;
        end else if (step_go) begin
            init_restart <= 1'b0;
            if (reinit) begin
                init_pending <= 1'b0;
                since_init <= '0;
                run_downdate <= 1'b0;
            end else begin
                run_downdate <= since_init >= 16'(WINDOW);
            end
        end else if ((phase == UPDATE || phase == DOWNDATE) && pivot_skip) begin
            init_pending <= 1'b1;
            since_init <= '0;
        end else if (step_finished && !init_pending && since_init != 16'hFFFF) begin
            since_init <= since_init + 16'd1;
        end
    end

    assign holdoff = since_init < 16'(WINDOW);

    // Step count, cleared by reset or restart
    logic count_clear;
    logic window_full;

    assign count_clear = rst_clone2 || restart_now;

    // The upper half takes its carry from a flag registered a cycle ahead; steps
    // end hundreds of cycles apart, so the flag is always current (see step_carry_current)
    logic low_full;

    always_ff @(posedge clk) begin
        low_full <= step_count[15:0] == 16'hFFFF;
    end

    always_ff @(posedge clk) begin
        if (count_clear) begin
            step_count <= '0;
        end else if (step_finished) begin
            step_count[15:0] <= step_count[15:0] + 16'd1;
            if (low_full) begin
                step_count[31:16] <= step_count[31:16] + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_go) begin
            window_full <= step_count >= 32'(WINDOW);
        end
    end

    // Half-step regressor and desired sample
    logic [16*N-1:0] leaving;
    logic [63:0]  leaving_sample;

    for (genvar k = 0; k < N; k++) begin : g_term
        logic downdate_clone0;
        logic downdate_clone1;

        always_ff @(posedge clk) begin
            if (downdate_load) begin
                downdate_clone0 <= handover_start;
                downdate_clone1 <= handover_start;
            end
        end

        assign regressor[16*k +: 8] = downdate_clone0 ? leaving[16*k +: 8] : step_x[16*k +: 8];
        assign regressor[16*k+8 +: 8] = downdate_clone1 ? leaving[16*k+8 +: 8] : step_x[16*k+8 +: 8];
    end

    assign desired_i[7:0] = desired_clone0 ? leaving_sample[55:48] : step_d_i[7:0];
    assign desired_i[15:8] = desired_clone1 ? leaving_sample[63:56] : step_d_i[15:8];
    assign desired_q[7:0] = desired_clone2 ? leaving_sample[39:32] : step_d_q[7:0];
    assign desired_q[15:8] = desired_clone3 ? leaving_sample[47:40] : step_d_q[15:8];

    // Window memories: read the leaving slot, then write the new one
    logic [3:0]   window_cycle;
    logic [5:0]   slot;
    logic [255:0] entering;
    logic [1:0]   window_word;

    assign entering = 256'(step_x);
    assign window_word = window_cycle[1:0] - 2'd1;

    always_ff @(posedge clk) begin
        if (rst_clone2) begin
            window_cycle <= '0;
        end else if (step_go) begin
            window_cycle <= 4'd1;
        end else if (window_cycle != 4'd0) begin
            window_cycle <= window_cycle + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (step_go) begin
            slot <= step_count[5:0];
        end
    end

    // Cycle 1 to 4 read words 0 to 3, cycle 5 to 8 write them
    always_ff @(posedge clk) begin
        if (rst_clone2) begin
            hist_en <= 1'b0;
            hist_we <= 1'b0;
            win_en <= 1'b0;
            win_we <= 1'b0;
        end else begin
            hist_en <= window_cycle >= 4'd1 && window_cycle <= 4'd8;
            hist_we <= window_cycle >= 4'd5 && window_cycle <= 4'd8;
            win_en <= window_cycle == 4'd1 || window_cycle == 4'd2;
            win_we <= window_cycle == 4'd2;
        end
    end

    always_ff @(posedge clk) begin
        hist_addr <= {slot, window_word};
        win_addr <= slot;
    end

    // Write data comes straight from the held step inputs
    assign hist_wdata = entering[64*hist_addr[1:0] +: 64];
    assign win_wdata = {step_d_i, step_d_q, step_c_i, step_c_q};

    // Leaving regressor and sample, straight from the read ports; only the
    // words and bits that hold terms are kept
    localparam int WORDS = (N + 3) / 4;

    logic [WORDS-1:0] leaving_load;
    logic [WORDS-1:0] leaving_clock;

    for (genvar w = 0; w < WORDS; w++) begin : g_leaving
        localparam int WIDTH = (16 * N - 64 * w < 64) ? 16 * N - 64 * w : 64;

        assign leaving_load[w] = window_cycle == 4'(w + 3);

        clock_gate u_leaving_gate (
            .clk      (clk),
            .enable   (leaving_load[w] || rst_clone2),
            .test_en  (test_en),
            .gated_clk(leaving_clock[w])
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge leaving_clock[w]) begin
            word <= hist_rdata[WIDTH-1:0];
        end

        assign leaving[64*w +: WIDTH] = word;
    end

    always_ff @(posedge clk) begin
        if (window_cycle == 4'd3) begin
            leaving_sample <= win_rdata;
        end
    end

    // Residual power: rnd(c_I^2 + c_Q^2, 8) in, the leaving one out once the window is full
    logic [15:0]        square_clone0;
    logic [8:0]         square_clone1;
    logic [15:0]        square_clone2;
    logic [7:0]         square_clone3;
    logic signed [24:0] square_low;
    logic signed [24:0] square_high;
    logic [15:0]        square_sign;
    logic signed [31:0] square;
    logic signed [32:0] power_sum;
    logic [30:0]        power_term;
    logic [15:0]        square_next;

    always_comb begin
        case (window_cycle)
            4'd1: begin
                square_next = step_c_i;
            end
            4'd2: begin
                square_next = step_c_q;
            end
            4'd4: begin
                square_next = leaving_sample[31:16];
            end
            default: begin
                square_next = leaving_sample[15:0];
            end
        endcase
    end

    // Copies: low operand, low byte with the sign, high operand, high byte
    always_ff @(posedge clk) begin
        square_clone0 <= square_next;
        square_clone1 <= {square_next[15], square_next[7:0]};
        square_clone2 <= square_next;
        square_clone3 <= square_next[15:8];
    end

    // Square by unsigned bytes; the weight -2^15 of the sign bit comes back in
    // the sum as a row of its own
    always_ff @(posedge clk) begin
        square_low <= $signed(square_clone0) * $signed({1'b0, square_clone1[7:0]});
        square_high <= $signed(square_clone2) * $signed({1'b0, square_clone3});
        square_sign <= square_clone1[8] ? square_clone2 : 16'd0;
        square <= 32'(square_low) + (32'(square_high) <<< 8) - (32'($signed(square_sign)) <<< 16);
    end

    // Squares of c_I, c_Q land at cycles 4 and 5, of the leaving pair at 7 and 8
    always_ff @(posedge clk) begin
        if (window_cycle == 4'd4 || window_cycle == 4'd7) begin
            power_sum <= 33'(square);
        end else if (window_cycle == 4'd5 || window_cycle == 4'd8) begin
            power_sum <= power_sum + 33'(square);
        end
    end

    always_ff @(posedge clk) begin
        power_term <= 31'((power_sum + 33'd128) >> 8);
    end

    always_ff @(posedge clk) begin
        if (count_clear) begin
            residual_power <= '0;
        end else if (window_cycle == 4'd7) begin
            residual_power <= residual_power + power_term;
        end else if (window_cycle == 4'd10 && window_full) begin
            residual_power <= residual_power - power_term;
        end
    end

    // One start held at most and none at a boundary, a restart never meets an unfinished kernel
    step_start_single: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        step_start |-> !start_held);

    capture_after_kernel: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        step_start |-> !step_busy);

    no_start_held_at_boundary: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        boundary |-> !start_held);

    page_lead_range: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        page_lead <= 6'sd30);

    step_carry_current: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        step_finished |-> low_full == (step_count[15:0] == 16'hFFFF));

    px_start_copies_equal: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        px_start_clone0 == px_start);

    restart_after_kernel: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        restart_now |-> !step_busy && !busy_last);

endmodule
