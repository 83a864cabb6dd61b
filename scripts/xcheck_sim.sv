// Unknown outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

    localparam int RUN_CYCLES = 800;
    localparam int RESET_CYCLES = 24;
    localparam int NODE_ID = 5;
    localparam real DSP_PERIOD_NS = 7.518;
    localparam real RING_PERIOD_NS = 25.0;

    logic clk_dsp = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_dsp_n = 1'b1;
    logic rst_ring_n = 1'b1;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;
    logic [15:0] rx_i = '0;
    logic [15:0] rx_q = '0;
    logic rx_valid = 1'b0;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic out_valid;
    logic [11:0] tx_i = '0;
    logic [11:0] tx_q = '0;
    logic tx_valid = 1'b0;
    logic [7:0] ring_in = '0;
    logic ring_in_frame = 1'b0;
    logic [7:0] ring_out;
    logic ring_out_frame;

    im2c dut (.*);

    always #(DSP_PERIOD_NS / 2) clk_dsp = ~clk_dsp;

    // Start the ring clock off the clk_dsp edges
    initial begin
        #(RING_PERIOD_NS / 4 + 0.001);
        forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
    end

    // Apply and release both resets
    // The ports start high, so each reset is seen to assert from a known
    // level, and the ring reset is released a few cycles after the DSP one.
    bit dsp_released = 1'b0;
    bit ring_released = 1'b0;

    initial begin
        repeat (2) @(posedge clk_dsp);
        rst_dsp_n = 1'b0;
        rst_ring_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dsp);
        #1 rst_dsp_n = 1'b1;
        dsp_released = 1'b1;
        $display("DSP reset released at %0t", $time);
        repeat (3) @(posedge clk_ring);
        #1 rst_ring_n = 1'b1;
        ring_released = 1'b1;
        $display("ring reset released at %0t", $time);
    end

    // Drive transmit and receive samples
    // A phase accumulator gives 30.72 MS/s on a 133 MHz clock, one TX sample
    // every 4 or 5 cycles, and every second one is followed by an RX sample.
    int tx_count = 0;
    int rx_count = 0;
    bit finished = 1'b0;
    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        return state ^ (state << 13) ^ (state >> 17) ^ (state << 5);
    endfunction

    initial begin
        int phase;
        int rx_due;
        phase = 0;
        rx_due = -1;
        wait (dsp_released);
        repeat (4) @(posedge clk_dsp);
        repeat (RUN_CYCLES) begin
            @(posedge clk_dsp);
            #1;
            random_state = next_random(random_state);
            tx_valid = 1'b0;
            rx_valid = 1'b0;
            phase += 3072;
            if (phase >= 13300) begin
                phase -= 13300;
                tx_valid = 1'b1;
                tx_i = random_state[11:0];
                tx_q = random_state[23:12];
                tx_count++;
                if (tx_count % 2 == 0) begin
                    rx_due = 2;
                end
            end
            if (rx_due == 0) begin
                rx_valid = 1'b1;
                rx_i = random_state[31:16];
                rx_q = random_state[15:0];
                rx_count++;
            end
            if (rx_due >= 0) begin
                rx_due--;
            end
        end
        tx_valid = 1'b0;
        rx_valid = 1'b0;
        finished = 1'b1;
    end

    // Send ring frames: a read of this node's status, then a frame for
    // another node that only passes through
    int frames_sent = 0;

    task automatic send_frame(input logic [7:0] header, input logic [7:0] address);
        logic [7:0] bytes [6];
        bytes = '{header, address, 8'h00, 8'h00, 8'h00, 8'h00};
        for (int n = 0; n < 6; n++) begin
            @(posedge clk_ring);
            #1;
            ring_in = bytes[n];
            ring_in_frame = 1'b1;
        end
        @(posedge clk_ring);
        #1;
        ring_in = '0;
        ring_in_frame = 1'b0;
        frames_sent++;
    endtask

    initial begin
        wait (ring_released);
        repeat (8) @(posedge clk_ring);
        send_frame(8'(NODE_ID), 8'h08);
        repeat (20) @(posedge clk_ring);
        send_frame(8'h03, 8'h01);
    end

    // Look for unknown outputs on every edge after both resets are released
    int unknown = 0;
    int checks = 0;
    int outputs_seen = 0;

    task automatic note_unknown(input string name, input logic [15:0] value);
        if (unknown < 10) begin
            $display("unknown %s = %h at %0t", name, value, $time);
        end
        unknown++;
    endtask

    always @(negedge clk_dsp) begin
        if (dsp_released && ring_released) begin
            checks++;
            if ($isunknown(out_valid)) begin
                note_unknown("out_valid", 16'(out_valid));
            end
            if (out_valid === 1'b1) begin
                outputs_seen++;
            end
            if (outputs_seen > 0 && $isunknown({out_i, out_q})) begin
                note_unknown("out_i", out_i);
                note_unknown("out_q", out_q);
            end
        end
    end

    always @(negedge clk_ring) begin
        if (dsp_released && ring_released) begin
            checks++;
            if ($isunknown(ring_out_frame)) begin
                note_unknown("ring_out_frame", 16'(ring_out_frame));
            end
            if ($isunknown(ring_out)) begin
                note_unknown("ring_out", 16'(ring_out));
            end
        end
    end

    // Count the departing frames to see that the ring node worked
    int frame_bytes_out = 0;

    always @(posedge clk_ring) begin
        if (ring_out_frame === 1'b1) begin
            frame_bytes_out++;
        end
    end

    // Give the verdict
    initial begin
        wait (finished);
        repeat (40) @(posedge clk_ring);
        $display("%0d TX and %0d RX samples, %0d outputs, %0d ring frames in, %0d frame bytes out, %0d edges checked",
                 tx_count, rx_count, outputs_seen, frames_sent, frame_bytes_out, checks);
        if (unknown != 0) begin
            $display("XCHECK FAIL %0d unknown output values after reset", unknown);
            $fatal(1);
        end
        if (outputs_seen == 0 || frame_bytes_out < 12 || frames_sent != 2) begin
            $display("XCHECK FAIL cannot judge: %0d outputs and %0d frame bytes came out", outputs_seen, frame_bytes_out);
            $fatal(1);
        end
        $display("XCHECK PASS no unknown output in %0d edges after reset, %0d outputs, %0d frame bytes", checks, outputs_seen,
                 frame_bytes_out);
        $finish;
    end

endmodule
