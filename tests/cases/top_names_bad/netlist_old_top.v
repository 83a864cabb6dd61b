// Derivative netlist written with release 1.x's top name
// module im2c_n16 (clk_dsp) is only named in this comment
module ring_stub (clk, d, q);
  input clk;
  input d;
  output q;
  sg13g2_dfrbpq_1 q_reg (.CLK(clk), .D(d), .Q(q));
endmodule

module im2c (clk_dsp, rx_valid, out_valid);
  input clk_dsp;
  input rx_valid;
  output out_valid;
  ring_stub u_ring (.clk(clk_dsp), .d(rx_valid), .q(out_valid));
endmodule
