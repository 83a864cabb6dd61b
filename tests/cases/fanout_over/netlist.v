// Register fanout case

module fanout_case (
    input clk,
    input d,
    input rst_n
);

    wire hub;
    wire hub_west;
    wire hub_east;
    wire hub_inverted;
    wire sel0;
    wire sel1;
    wire gated;
    wire pair0;
    wire pair1;
    wire pair2;
    wire pair3;
    wire mode0;
    wire mode1;

    // Register over the limit: 26 loads behind two buffers and an inverter, and one clock pin that does not count
    sg13g2_dfrbpq_1 hub_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(hub));
    sg13g2_buf_2 hub_buffer_west (.A(hub), .X(hub_west));
    sg13g2_inv_2 hub_inverter_east (.A(hub), .Y(hub_inverted));
    sg13g2_buf_2 hub_buffer_east (.A(hub_inverted), .X(hub_east));
    sg13g2_dfrbpq_1 clocked_by_hub (.CLK(hub), .D(d), .RESET_B(rst_n), .Q());

    sg13g2_nand2_1 west_load0 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load1 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load2 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load3 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load4 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load5 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load6 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load7 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load8 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load9 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load10 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load11 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 west_load12 (.A(hub_west), .B(d), .Y());
    sg13g2_nand2_1 east_load0 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load1 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load2 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load3 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load4 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load5 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load6 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load7 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load8 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load9 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load10 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load11 (.A(hub_east), .B(d), .Y());
    sg13g2_nand2_1 east_load12 (.A(hub_east), .B(d), .Y());

    // Clone group sel: 10 and 12 loads
    sg13g2_dfrbpq_1 sel_clone0 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(sel0));
    sg13g2_dfrbpq_1 sel_clone1 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(sel1));
    sg13g2_nor2_1 sel0_load0 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load1 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load2 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load3 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load4 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load5 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load6 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load7 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load8 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel0_load9 (.A(sel0), .B(d), .Y());
    sg13g2_nor2_1 sel1_load0 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load1 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load2 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load3 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load4 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load5 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load6 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load7 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load8 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load9 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load10 (.A(sel1), .B(d), .Y());
    sg13g2_nor2_1 sel1_load11 (.A(sel1), .B(d), .Y());

    // Vector of copies, flattened: bit 0 has 3 and 5 loads, bit 1 has 4 and 6
    sg13g2_dfrbpq_1 \pair_clone[0]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(pair0));
    sg13g2_dfrbpq_1 \pair_clone[1]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(pair1));
    sg13g2_dfrbpq_1 \pair_clone[2]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(pair2));
    sg13g2_dfrbpq_1 \pair_clone[3]  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(pair3));
    sg13g2_nand2_1 pair0_load0 (.A(pair0), .B(d), .Y());
    sg13g2_nand2_1 pair0_load1 (.A(pair0), .B(d), .Y());
    sg13g2_nand2_1 pair0_load2 (.A(pair0), .B(d), .Y());
    sg13g2_nand2_1 pair1_load0 (.A(pair1), .B(d), .Y());
    sg13g2_nand2_1 pair1_load1 (.A(pair1), .B(d), .Y());
    sg13g2_nand2_1 pair1_load2 (.A(pair1), .B(d), .Y());
    sg13g2_nand2_1 pair1_load3 (.A(pair1), .B(d), .Y());
    sg13g2_nand2_1 pair2_load0 (.A(pair2), .B(d), .Y());
    sg13g2_nand2_1 pair2_load1 (.A(pair2), .B(d), .Y());
    sg13g2_nand2_1 pair2_load2 (.A(pair2), .B(d), .Y());
    sg13g2_nand2_1 pair2_load3 (.A(pair2), .B(d), .Y());
    sg13g2_nand2_1 pair2_load4 (.A(pair2), .B(d), .Y());
    sg13g2_nand2_1 pair3_load0 (.A(pair3), .B(d), .Y());
    sg13g2_nand2_1 pair3_load1 (.A(pair3), .B(d), .Y());
    sg13g2_nand2_1 pair3_load2 (.A(pair3), .B(d), .Y());
    sg13g2_nand2_1 pair3_load3 (.A(pair3), .B(d), .Y());
    sg13g2_nand2_1 pair3_load4 (.A(pair3), .B(d), .Y());
    sg13g2_nand2_1 pair3_load5 (.A(pair3), .B(d), .Y());

    // One copy in each iteration of a generate loop: 2 and 7 loads
    sg13g2_dfrbpq_1 \g_copy[0].mode_clone0  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(mode0));
    sg13g2_dfrbpq_1 \g_copy[1].mode_clone0  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(mode1));
    sg13g2_nand2_1 mode0_load0 (.A(mode0), .B(d), .Y());
    sg13g2_nand2_1 mode0_load1 (.A(mode0), .B(d), .Y());
    sg13g2_nand2_1 mode1_load0 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load1 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load2 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load3 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load4 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load5 (.A(mode1), .B(d), .Y());
    sg13g2_nand2_1 mode1_load6 (.A(mode1), .B(d), .Y());

endmodule
