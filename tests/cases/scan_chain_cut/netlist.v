// Scan chains with chain 3 cut

module im2c (
    input clk_dsp,
    input clk_ring,
    input rst_dsp_n,
    input rst_ring_n,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    wire low;
    wire high;

    sg13g2_tielo tie_low (.L_LO(low));
    sg13g2_tiehi tie_high (.L_HI(high));

    // Chain 0
    wire chain0_first;
    wire chain0_buffered;
    sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_first));
    sg13g2_buf_1 chain0_buffer (.A(chain0_first), .X(chain0_buffered));
    sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain0_buffered), .SCE(scan_en), .Q(scan_out[0]));

    // Chain 1
    wire chain1_first;
    wire chain1_buffered;
    sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_first));
    sg13g2_buf_1 chain1_buffer (.A(chain1_first), .X(chain1_buffered));
    sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain1_buffered), .SCE(scan_en), .Q(scan_out[1]));

    // Chain 2
    wire chain2_first;
    wire chain2_buffered;
    sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_first));
    sg13g2_buf_1 chain2_buffer (.A(chain2_first), .X(chain2_buffered));
    sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain2_buffered), .SCE(scan_en), .Q(scan_out[2]));

    // Chain 3, cut ahead of its second flop
    wire chain3_first;
    wire chain3_buffered;
    sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_first));
    sg13g2_buf_1 chain3_buffer (.A(chain3_first), .X(chain3_buffered));
    sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(low), .SCE(scan_en), .Q(scan_out[3]));

    // Chain 4
    wire chain4_first;
    wire chain4_buffered;
    sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_first));
    sg13g2_buf_1 chain4_buffer (.A(chain4_first), .X(chain4_buffered));
    sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain4_buffered), .SCE(scan_en), .Q(scan_out[4]));

    // Chain 5
    wire chain5_first;
    wire chain5_buffered;
    sg13g2_sdfrbpq_1 chain5_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_first));
    sg13g2_buf_1 chain5_buffer (.A(chain5_first), .X(chain5_buffered));
    sg13g2_sdfrbpq_1 chain5_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain5_buffered), .SCE(scan_en), .Q(scan_out[5]));

    // Chain 6
    wire chain6_first;
    wire chain6_buffered;
    sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_first));
    sg13g2_buf_1 chain6_buffer (.A(chain6_first), .X(chain6_buffered));
    sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(clk_dsp), .D(low), .RESET_B(high), .SCD(chain6_buffered), .SCE(scan_en), .Q(scan_out[6]));

    // Chain 7
    wire chain7_first;
    wire chain7_buffered;
    sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(clk_ring), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_first));
    sg13g2_buf_1 chain7_buffer (.A(chain7_first), .X(chain7_buffered));
    sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(clk_ring), .D(low), .RESET_B(high), .SCD(chain7_buffered), .SCE(scan_en), .Q(scan_out[7]));

endmodule
