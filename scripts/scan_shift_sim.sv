// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_BITS = 128;
    localparam int MAX_LENGTH = 1 << 16;
    localparam real SHIFT_PERIOD_NS = 40.0;

    logic clk_dsp = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_dsp_n = 1'b1;
    logic rst_ring_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    im2c dut (
        .clk_dsp   (clk_dsp),
        .clk_ring  (clk_ring),
        .rst_dsp_n (rst_dsp_n),
        .rst_ring_n(rst_ring_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Read the chain lengths
    // Each word holds the length in bits 23:0 and bit 31 set for clk_ring.
    logic [31:0] chain_words [CHAINS];
    int lengths [CHAINS];
    bit on_ring [CHAINS];
    int errors [CHAINS];
    int compared [CHAINS];
    int first_error [CHAINS];
    int finished = 0;

    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL cannot run: no +chains=FILE");
            $fatal(1);
        end
        for (int k = 0; k < CHAINS; k++) begin
            chain_words[k] = 'x;
        end
        $readmemh(path, chain_words);
        for (int k = 0; k < CHAINS; k++) begin
            if ($isunknown(chain_words[k]) || chain_words[k][23:0] == 0 || chain_words[k][23:0] > MAX_LENGTH) begin
                $display("SCAN FAIL cannot run: chain %0d has no usable length in %s", k, path);
                $fatal(1);
            end
            lengths[k] = int'(chain_words[k][23:0]);
            on_ring[k] = chain_words[k][31];
            first_error[k] = -1;
            $display("chain %0d: %0d flops on %s", k, lengths[k], on_ring[k] ? "clk_ring" : "clk_dsp");
        end
    end

    // Run both clocks at the shift rate, the ring clock a quarter period late
    always #(SHIFT_PERIOD_NS / 2) clk_dsp = ~clk_dsp;

    initial begin
        #(SHIFT_PERIOD_NS / 4);
        forever #(SHIFT_PERIOD_NS / 2) clk_ring = ~clk_ring;
    end

    // Shift each chain on its own clock
    // Drive bit m ahead of rising edge m and compare the output with bit
    // m - length, both on the falling edge before it. The pattern comes from
    // a 16-bit LFSR seeded per chain, so no other delay matches it.
    for (genvar k = 0; k < CHAINS; k++) begin : gen_chain
        wire chain_clock = on_ring[k] ? clk_ring : clk_dsp;
        logic [15:0] state;
        bit patterns [$];

        initial begin
            #1;
            state = 16'hace1 ^ (16'(k) << 4);
            for (int n = 0; n < lengths[k] + EXTRA_BITS; n++) begin
                patterns.push_back(state[0]);
                state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
            end
            for (int m = 0; m < lengths[k] + EXTRA_BITS; m++) begin
                @(negedge chain_clock);
                if (m >= lengths[k]) begin
                    compared[k]++;
                    if (scan_out[k] !== patterns[m - lengths[k]]) begin
                        if (errors[k] == 0) begin
                            first_error[k] = m;
                        end
                        errors[k]++;
                    end
                end
                scan_in[k] = patterns[m];
            end
            finished++;
        end
    end

    // Report each chain and the verdict
    initial begin
        int failed;
        int total;
        #2;
        wait (finished == CHAINS);
        failed = 0;
        total = 0;
        for (int k = 0; k < CHAINS; k++) begin
            total += lengths[k];
            if (errors[k] != 0) begin
                failed++;
                $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, the first at cycle %0d",
                         k, errors[k], compared[k], lengths[k], first_error[k]);
            end else begin
                $display("chain %0d: ok, %0d bits out after exactly %0d cycles", k, compared[k], lengths[k]);
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL %0d of %0d chains do not shift their length (%0d flops)", failed, CHAINS, total);
            $fatal(1);
        end
        $display("SCAN PASS %0d chains shift exactly their lengths (%0d flops)", CHAINS, total);
        $finish;
    end

endmodule
