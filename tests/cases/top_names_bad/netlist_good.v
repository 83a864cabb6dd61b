// Derivative top over one leaf module, named as the derivative requires
module ring_stub #(parameter int DEPTH = 2) (input clk, input d, output q);
  sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(clk), .D(d), .Q(q));
endmodule

module im2c_n16 (clk_dsp, rx_valid, out_valid);
  input clk_dsp;
  input rx_valid;
  output out_valid;
  wire \u_ring.module ;
  \ring_stub  #(.DEPTH(2)) u_ring (.clk(clk_dsp), .d(rx_valid), .q(\u_ring.module ));
  sg13g2_buf_1 out_buf (.A(\u_ring.module ), .X(out_valid));
endmodule
